# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid. Rails and M5/M6 straps serve the top's own cells in the columns
# and channels; the partitions block them. M7 straps run over everything and
# land on the partitions' M6 pins. M8 and M9 carry the supply from the bumps
# on a 50 um checkerboard, three VSS and VDD pairs of 1.8 um straps (the deck
# allows M8 and M9 no wider than 2 um) across each 16 um pad.
# All six straps of a group come from one command. pdngen drops a strap of
# one command that comes within about 2 um of another command's strap, far
# above the deck's 1.0 um, so with one command a pair it kept only the first
# VSS strap of each group (run 012).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
set bump_straps {VSS VDD VSS VDD VSS VDD}
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 50.0 -offset 17.0 -nets $bump_straps
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 50.0 -offset 17.0 -nets $bump_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants V6 cuts 45 nm apart, wider than the default array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name partition -voltage_domains CORE -macro -cells mfp_plane
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files, M4 rails under the top's M5 straps
define_pdn_grid -name register_file -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid register_file -layers {M4 M5}
