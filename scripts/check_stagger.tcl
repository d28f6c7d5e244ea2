# usage: MFP_STAGE=4_cts make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/check_stagger.tcl CORNERS=slow
# One corner a session: with several loaded, a generated clock's latency
# mixes them.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MFP_STAGE)
set ::env(SIGNOFF_MODE) shift
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(MFP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# The partitions are one layout, so the stagger at their flops equals the
# stagger at their clock pins.
set period 1250.0
set tolerance 150.0
set corner $::env(CORNERS)
set arrivals {}
foreach plane {0 1 2 3} {
  set pin [get_pins u_plane$plane/clk]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  set clock shift_clk$plane
  if {![dict exists $found $clock]} {
    puts "FAIL u_plane$plane/clk: no arrival of $clock"
    exit 1
  }
  set latency [expr {[lindex [dict get $found $clock] 1] * 1e12}]
  lappend arrivals $latency
  puts [format "u_plane%d/clk %s latency %.1f ps (%s)" $plane $clock $latency $corner]
}

set failed 0
foreach plane {0 1 2 3} {
  set next [expr {($plane + 1) % 4}]
  set stagger [expr {$period + [lindex $arrivals $next] - [lindex $arrivals $plane]}]
  set verdict [expr {abs($stagger - $period) <= $tolerance ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s stagger u_plane%d to u_plane%d %.1f ps (%s)" $verdict $plane $next $stagger $corner]
}
exit [expr {$failed ? 1 : 0}]
