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

# Repeaters from each mux to its partition's clock pin, along the channel
# that the mux stands in and then under the partition's south edge. With
# the delay buffers alone beside the mux, one BUFx4 drove 160 um of wire
# and the pin saw 318 ps of slew at FF (run 011).
proc repeat_to_pin {plane} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MFP_PIN_REPEATER)]
  set spacing [ord::microns_to_dbu $::env(MFP_PIN_REPEATER_UM)]
  set mux [$block findInst u_test_ctrl/u_plane${plane}_clock_mux/u_mux]
  set output [$mux findITerm Y]
  lassign [$mux getLocation] start_x start_y
  set pin_box [[[$block findInst u_plane$plane] findITerm clk] getBBox]
  set end_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set end_y [expr {[$pin_box yMin] - [ord::microns_to_dbu 3.0]}]

  # points every spacing along the vertical then the horizontal leg
  set vertical [expr {abs($end_y - $start_y)}]
  set length [expr {$vertical + abs($end_x - $start_x)}]
  set count [expr {max(2, int(ceil(double($length) / $spacing)) + 1)}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / ($count - 1)}]
    if {$distance <= $vertical} {
      set y [expr {$start_y + ($end_y > $start_y ? $distance : -$distance)}]
      lappend points [list $start_x $y]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($distance - $vertical)}]
      lappend points [list $x $end_y]
    }
  }

  # the last repeater drives the pin, the first is driven by the mux
  set pin_net [$output getNet]
  set load_net $pin_net
  foreach point [lreverse $points] {
    set name "u_plane${plane}_clock_repeater_[llength [$block getInsts]]"
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $load_net
    [$repeater findITerm A] connect $net
    set load_net $net
  }
  $output disconnect
  $output connect $load_net
  utl::info FLW 963 [format "post_cts: %d repeaters from the mux to u_plane%d/clk over %.1f um" \
    $count $plane [ord::dbu_to_microns $length]]
}

foreach plane {0 1 2 3} {
  repeat_to_pin $plane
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
