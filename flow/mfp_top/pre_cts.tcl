# The platform estimates clock wires at 51 ohm/um. The top's trunks route
# on M5 and above, so the tree builder and the clone step (post_cts.tcl)
# read M5's figures; the taps, the leaves, the partition pins, the ring tree
# and the port registers are balanced on global-route parasitics.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. pre_cts.tcl]

# the trunks and taps of the clock plan, before the tree builder runs
source [file join [file dirname [info script]] clock_plan.tcl]
set ::clock_plan_taps [clock_plan::build]
clock_plan::retarget_early_pins $::clock_plan_taps
