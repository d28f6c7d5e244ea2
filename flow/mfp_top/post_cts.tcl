# partition clock pins
# Each partition's clock pin hangs alone on its clock mux, apart from the
# tree of the top's registers. Buffers beside the mux delay each pin until
# the clock reaches the partition's registers (pin arrival plus the
# partition's own insertion delay, from its slow view) at the mean arrival
# of the top's registers. The four pins then also match each other, which
# keeps the shift clocks 1.25 ns apart.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::mfp_balance_buffer [[ord::get_db] findMaster $::env(MFP_BALANCE_BUFFER)]
set corner slow
set input [open $::env(MFP_VIEWS)/mfp_plane_$corner.insertion]
set insertion [string trim [read $input]]
close $input

proc pin_arrival {plane corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins u_plane$plane/clk] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $found clk $corner] * 1e12}]
}

proc delay_pin {plane count} {
  set block [ord::get_db_block]
  set mux [$block findInst u_test_ctrl/u_plane${plane}_clock_mux/u_mux]
  set output [$mux findITerm Y]
  lassign [$mux getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "u_plane${plane}_clock_delay_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $::mfp_balance_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set load_net [$output getNet]
    $output disconnect
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
  }
}

estimate_parasitics -placement
set registers [mean_clock_arrival clk $corner]
set target [expr {$registers - $insertion}]
utl::info FLW 961 "post_cts: top registers at $registers ps, partition insertion $insertion ps, pin target $target ps"
# One pass: the arrival read back after an edit in the same session lags
# the netlist, so the count comes from the first reading and the step, and
# the result is judged by the stagger check and flat timing.
foreach plane {0 1 2 3} {
  set arrival [pin_arrival $plane $corner]
  set count [expr {max(0, int(round(($target - $arrival) / $::env(MFP_BALANCE_STEP_PS))))}]
  utl::info FLW 962 [format "post_cts: u_plane%d/clk at %.1f ps, %d buffers" $plane $arrival $count]
  delay_pin $plane $count
}
estimate_parasitics -placement
global_connect

source [file join [file dirname [info script]] .. post_cts.tcl]
