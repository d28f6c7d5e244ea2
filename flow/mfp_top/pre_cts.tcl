# The platform estimates clock wires at 51 ohm/um. The top's long trunks
# route on M5 and above, so the tree is built and judged with M5's figures.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. pre_cts.tcl]
