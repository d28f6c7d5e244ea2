run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
001,mfp_plane,synth,,,,,,3703,,first synthesis; 26963 cells with 8 SRAMs; SLVT 23.2%
001,mfp_top,synth,,,,,,,,first synthesis; 29505 cells with 12 macros; SLVT 41.2%
002,mfp_plane,3_place,89.4,0,-16.0,,,4290,53.5,SS setup and FF hold with ideal clocks; SLVT 17.7%
002,mfp_plane,4_cts,66.5,0,13.7,,,4512,56.1,views for the top; 3465 hold buffers
003,mfp_top,3_place,-260.4,-704065,,,,,,test controls with a 500 ps budget
003,mfp_top,3_place,14.7,0,,,,,,test controls at the clock edge; SLVT 33.6%
003,mfp_top,3_place,-19.8,-1075,,,,,,LVT and RVT only; 81 test-control endpoints
003,mfp_top,3_place,-97.3,-362,,,,,,channels under 12 um; broadcast read mux
003,mfp_top,3_place,5.1,0,-19.3,,,4593,,setup repair at placement; SLVT 0%
