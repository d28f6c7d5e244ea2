# file: mfp_plane_func.sdc
# level: mfp_plane
# expect: FAIL sdc_mfp_plane_func: .*bc_tag
# An input delay names a port that the partition does not have.
{ print }
END { print "set_input_delay 100.0000 -clock [get_clocks {clk}] -max [get_ports {bc_tag}]" }
