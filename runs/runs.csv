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
006,mfp_plane,4_cts,,,,,,,57.7,chains by location; SRAMs 3 levels early; 4108 hold buffers
006,mfp_plane,4_cts,,,,,,,,hold margin 5 ps; 4115 hold buffers
006,mfp_plane,4_cts,,,,,,,,clock gates on the register tree; 5642 hold buffers
006,mfp_plane,4_cts,,,,,,4380,55.2,chains by clock net; SRAMs 2 levels early; 1456 hold buffers (2.4%); SLVT 16.8%
006,mfp_plane,5_1_grt,9.3,0,8.1,0,,,,190 more hold buffers after global route
008,mfp_top,3_place,-38.9,-38.9,-19.5,,,,,six chains stitched; scan port budgets
008,mfp_top,4_cts,-629.3,-6697.5,-45.7,,,5018,,trial on unstitched partition views; 6365 hold buffers (9.3%); stagger fails SS
007,mfp_plane,5_2_route,,,,0,0,,,first RTL; detailed route 34 min at 6 threads; replaced after an RTL change
007,mfp_plane,5_1_grt,1.1,0,8.0,0,,4401,,new RTL; 1633 + 97 hold buffers
007,mfp_plane,6_final,14.8,0,2.3,0,0,4401,55.3,signoff slack; hold buffers 2.9%; SLVT 16.8%; 10 chains of 411-412; IR 0.79%
009,mfp_plane,5_1_grt,2.7,0,,0,,,,larger core; M5 straps at 2.16 um; 2392 + 87 hold buffers
009,mfp_plane,6_final,-2.3,-2.3,1.6,0,0,4399,53.3,before the ECO (flow's final report)
009,mfp_plane,eco,15.6,0,1.6,0,0,4399,53.3,sign-off slack after 23 cells to SLVT; IR 0.255%; hold buffers 4.11%; SLVT 16.56%
010,mfp_top,3_place,-381.9,-11028.2,,,,,,density 0.55 with soft blockages on all channels; skid buffer in the east column
010,mfp_top,3_place,-120.6,-1683.8,,,,,,density 0.70; logic kept out of the row and south channels
010,mfp_top,4_cts,,,,,,4785,,1908 hold buffers (2.91%); shift stagger within tolerance at SS and FF
010,mfp_top,5_1_grt,,,,2215,,,,overflow at the channel crossing after 25 extra iterations; stopped; not routed
011,mfp_plane,6_final,0.8,0,11.3,0,1,4535,54.0,sign-off after the ECO; spread bus pins; hold margin 15 ps; 4302 hold buffers (6.91%); SLVT 15.59%; 9 FF slew pins
011,mfp_top,3_place,-302.0,,,,,,,25 um west column with every channel blocked; global placement diverged; broadcast in the east column
011,mfp_top,4_cts,-240.8,,,,,,,40 um west column; one merged core reset register; 834 of 1056 misses from it
011,mfp_top,5_1_grt,-182.6,-102885.1,,0,,,,one reset copy for the west column; before repair; 800 of 962 misses from it
011,mfp_top,5_1_grt,2.5,0,8.0,0,,,,one reset copy a unit; -47.6 ps before repair
011,mfp_top,6_final,10.9,0,-321.3,0,5,4697,,sign-off; hold -21.9 ps in func (FF) and -321.3 ps in shift (SS); IR 4.45%; 1617 hold buffers (2.55%)
012,mfp_plane,6_final,16.0,0,8.9,0,0,4484,53.8,sign-off PASS in both variants; slew repair aims 15% under the limit; one root buffer at the clock port; 3619 hold buffers (5.88%); SLVT 15.09%
012,mfp_top,6_final,-29.4,-96.6,-100.1,0,,,,"sign-off FAIL; repeated partition clock pins; VDD drop within 2.0%, VSS 3.55%; hold -21.0 ps (FF func) and -100 ps (SS shift); 5667 hold buffers (8.35%)"
013,mfp_top,5_1_grt,,,17.9,0,,,,flow view after the global-route repairs; hold margin 20 ps; slew repaired again after the timing repair (30 nets)
013,mfp_top,6_final,-68.0,-1518.0,-369.4,0,0,5293,,"sign-off FAIL; six-strap M8/M9 bump groups (VDD 1.41%, VSS 1.56%); ring tree delayed 13 buffers; 19 port registers delayed; hold -369.4 ps (SS shift) and -36.4 ps (FF func); 10170 hold buffers (14.01%)"
014,mfp_plane,6_final,24.4,0,7.2,0,0,4449,53.6,sign-off PASS in both variants after a rebuild from an empty build folder; 3159 hold buffers (5.18%); SLVT 15.39%
014,mfp_top,4_1_cts,,,-384.9,,,,,first try: repeaters on clock nets over 60 um after the tree; 11043 hold endpoints at the tree stage; stopped
014,mfp_top,4_1_cts,,,-366.5,,,,,second try: shift_clk0 timed in the flow after the tree; 10976 hold endpoints at the tree stage; stopped
014,mfp_top,6_final,-30.9,-283.5,-170.2,0,0,5037,,sign-off FAIL; ring tree balanced to all registers at 25 ps a buffer; hold margin 10 ps; hold -170.2 ps (SS shift) and -4.9 ps (FF func); port skew 54.3 ps at FF; 5518 hold buffers (8.11%)
015,mfp_top,4_1_cts,4.2,,-3.4,,,,,12 clock drivers cloned in three rounds; ring phase trunk of 7 repeaters; 2282 hold buffers at the tree stage; slack read at placement estimates in an analysis session
015,mfp_top,6_final,-72.8,,-187.0,0,0,,,routed database before the buffer ECO (signoff --only timing): hold -19.3 ps (FF func) and -187.0 ps (SS shift); port skew passes; 15 slew pins at SS; 4443 hold buffers (6.61%)
015,mfp_top,6_final,-75.8,-152.0,-8.3,0,0,4986,,sign-off FAIL (26 passed); buffer ECO with 149 shift-mode hold buffers; setup -75.8 ps (scan_in[5] crossing bound); hold -8.3 ps (FF shift); 1 slew pin at SS; 4630 hold buffers (6.87%)
016,mfp_top,4_1_cts,28.7,,10.0,,,,,rebuilt from synthesis with the scan port reference and SETUP_SLACK_MARGIN 10; 12 clock drivers cloned; 67 port registers delayed; 2156 hold buffers at the tree stage; the flow's figures after repair
016,mfp_top,5_1_grt,10.9,,-4.3,0,,,,41 setup endpoints repaired; 9 hold buffers; hold repair held back by the setup margin
016,mfp_top,6_final,-35.3,,-186.0,0,0,,,routed database before the buffer ECO (signoff --only timing): setup -35.3 ps (s_axis_tvalid); hold -19.6 ps (FF func) and -186.0 ps (SS shift); 15 slew pins at SS
016,mfp_top,6_final,-2.0,-13.5,0.04,0,0,4988,,first buffer ECO (10 ps setup margin); sign-off FAIL 26 passed: setup -2.0 ps (m_axis_tready); slew and scan-mode hold pass; crossing entry out of date
016,mfp_top,6_final,-2.0,-11.8,-0.19,0,0,4988,,"buffer ECO at a 25 ps setup margin; sign-off FAIL 27 passed (electrical only on run 015's pending rows); setup -2.0 ps (m_axis_tready, 16 endpoints); hold -0.19 ps (FF shift, ring_in_data[11]); no slew pin; 4650 hold buffers (6.90%)"
017,mfp_top,6_final,9.5,,6.3,0,0,4991,,sign-off PASS in both variants (29 passed); eco stage again with the threshold-voltage touch-up (3 cells to LVT) and 8 ps FF hold steps; 4696 hold buffers (6.96%)
018,mfp_plane,eco,24.4,,7.2,0,0,4449.1,53.6,make signoff from a clean checkout at 4225ac0; database identical to run 014's; sign-off PASS in both variants (28 passed)
018,mfp_top,6_final,10.4,,5.8,0,0,4992,,make signoff from a clean checkout at 4225ac0; sign-off PASS in both variants (30 passed); 230 shift-mode hold buffers; 1 cell to LVT; 4704 hold buffers (6.97%); flat timing hold -5.5 ps at FF (s_axis_tdata[43])
019,mfp_plane,eco,24.4,,7.2,0,0,4449.1,53.6,layout of run 014 unchanged; sign-off PASS in both variants again with --record after the band-fill change (28 passed); outline goal met
019,mfp_top,6_final,32.5,,1.5,0,0,4951,,rebuilt from synthesis (inputs of 9a00877): one port reference flat and in sign-off; port registers walked by name; 16 early leaves delayed (50 buffers); sign-off PASS in both variants (29 passed); 4437 hold buffers (6.63%); flat timing 54 of 54; second build from the same placement identical at the tree and after routing
020,mfp_plane,eco,24.4,,7.2,0,0,4449.1,53.6,make signoff from a clean checkout at a1d4bc8; database identical to runs 014 and 019; sign-off PASS in both variants (28 passed); --release PASS in both variants (29 passed)
020,mfp_top,6_final,32.5,,1.5,0,0,4951,,make signoff from a clean checkout at a1d4bc8; databases identical to run 019's at the tree and after routing and the ECO; sign-off PASS in both variants (29 passed); flat timing 54 of 54; views 49 of 51 at a1d4bc8 and 51 of 51 with the scripts of 7d78e45; --release PASS in both variants (30 passed)
021,mfp_top,analysis,,,,,,,,clk arrival at every top register of run 020 by tree stage (scripts/clock_skew_map.sh): spread p10 to p90 54.2 ps at FF and 54.5 ps at SS; wire repeaters after balancing add 81 ps to the late tenth; estimates misrank long-wire branches by up to 47 ps
022,mfp_top,5_1_grt,,,,0,,,,"clock plan trials from run 019's placement: A (tree builder options) and B (plan with the builder's tree on the root net) stopped; B2 (d03b853): spread 12.4 ps at FF at global route, 940 hold buffers (4,181 in release 1.0); probe setup -21.9 ps at SS (-12.5 in 1.0)"
023,mfp_plane,eco,24.4,,7.2,0,0,4449.1,53.6,make signoff from a clean checkout at d03b853; database identical to run 020's; sign-off PASS in both variants (28 passed); --release PASS in both variants (29 passed)
023,mfp_top,6_final,24.5,,5.3,0,0,4707,,"make signoff from a clean checkout at d03b853 with the clock plan: crossings failed on two scan outputs, mended in 6cd9ebc, sign-off then PASS in both variants (29 passed); 1,198 hold buffers (1.89%); spread 12.3 ps at FF; flat timing 54 of 54; clock power 4.08 mW"
024,mfp_plane,eco,24.4,,7.2,0,0,4449.1,53.6,make signoff from a clean checkout at f2ee7c7 (release 1.1); database identical to runs 020 and 023; sign-off PASS in both variants (28 passed); --release PASS in both variants (29 passed)
024,mfp_top,6_final,24.5,,5.3,0,0,4707,,"make signoff from a clean checkout at f2ee7c7 (release 1.1): 25 of 25 steps in one pass; databases identical to run 023's, ECO stage included; sign-off PASS in both variants (29 passed); make repeat-top identical at the tree and routed stages"
025,mfp_plane,eco,19.0,,8.3,0,0,4503.9,53.9,"tap-reuse mend (5077b47), laid out again: make signoff from a clean checkout, final and ECO stages again at 459af8b with an identical database; sign-off PASS in both variants (28 passed); --release PASS in both variants (29 passed)"
025,mfp_top,6_final,40.6,,7.5,0,0,4730.9,,"laid out again on the mended partition: first pass stopped at the final report (STA-1670, balance-buffer names), mended in 459af8b; second make signoff passed 25 of 25 steps; sign-off PASS in both variants (29 passed); --release PASS in both variants (30 passed); 1,504 hold buffers (2.35%); spread 19.5 ps at FF; flat timing 54 of 54"
