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

proc delay_clock {mux prefix count} {
  set block [ord::get_db_block]
  set output [[$block findInst u_test_ctrl/$mux/u_mux] findITerm Y]
  lassign [[$output getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "${prefix}_clock_delay_[llength [$block getInsts]]"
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
  delay_clock u_plane${plane}_clock_mux u_plane$plane $count
}
estimate_parasitics -placement

# ring tree
# In the scan modes the ring node's flops and the top's other registers both
# take shift_clk0, each through its own mux and tree. The ring tree is the
# shorter, so scan hops and the configuration copy from the ring node missed
# hold by up to 100 ps (run 012); balanced to the gated copy registers
# alone, it came out 230 ps late and the acknowledge into the ring node
# missed by 369 ps (run 013). Buffers after the ring mux now delay the ring
# tree to the mean arrival of the other registers on shift_clk0, which a
# probe clock on the two mux inputs measures as the scan modes define it.
# ring_clk is asynchronous to clk, so the functional modes lose nothing.
create_generated_clock -name ring_probe -source [get_ports test_clk] -edges {1 5 9} \
  [get_pins {u_test_ctrl/u_core_clock_mux/u_mux/B1 u_test_ctrl/u_ring_clock_mux/u_mux/B1}]
set_propagated_clock [get_clocks ring_probe]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set ring_times {}
set core_times {}
dict for {pin corners} [dict get $latencies ring_probe] {
  set time [expr {[dict get $corners $corner] * 1e12}]
  if {[dict exists $latencies ring_clk $pin]} {
    lappend ring_times $time
  } else {
    lappend core_times $time
  }
}
if {![llength $ring_times] || ![llength $core_times]} {
  utl::error FLW 964 "post_cts: the probe reached [llength $ring_times] ring and [llength $core_times] core registers"
}
set ring_mean [expr {[tcl::mathop::+ {*}$ring_times] / [llength $ring_times]}]
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
set count [expr {max(0, int(round(($core_mean - $ring_mean) / $::env(MFP_BALANCE_STEP_PS))))}]
utl::info FLW 965 [format "post_cts: shift_clk0 at %d ring registers %.1f ps, at %d core registers %.1f ps, %d buffers" \
  [llength $ring_times] $ring_mean [llength $core_times] $core_mean $count]
delay_clock u_ring_clock_mux ring $count
delete_generated_clock [get_clocks ring_probe]

# port registers
# Port budgets count from the mean arrival of all the top's registers, and
# the port registers must stay within 50 ps of it. The tree reached the
# configuration copy and the ingress up to 106 ps early (run 012), which
# also cost the s_axis inputs their setup slack. Each port register more
# than MFP_PORT_EARLY_PS ahead of the mean gets a chain of buffers beside
# its clock pin, rounded down so that none ends up late.
proc delay_register {inst count} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name "[string map {/ _ . _ \$ _} [$inst getName]]_port_delay_$index"
    set buffer [odb::dbInst_create $block $::mfp_balance_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $clock_pin disconnect
  $clock_pin connect $net
}

estimate_parasitics -placement
sta::worst_slack_cmd max
# registers reached from the video ports through logic alone
proc port_registers {port_names direction} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach name $port_names {
    lappend nets [[$block findBTerm $name] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || $other eq $iterm} {
          continue
        }
        if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets $next
        }
      }
    }
  }
  return [dict values $found]
}

set video_inputs {}
set video_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_axis_t* $name] || [string match m_axis_t* $name] || $name in {bist_done bist_fail}} {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend video_inputs $name
    } else {
      lappend video_outputs $name
    }
  }
}
set port_cells [concat [port_registers $video_inputs in] [port_registers $video_outputs out]]
set port_registers 0
set delayed 0
foreach inst [lsort -unique $port_cells] {
  set cell [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set vertex [lindex [[sta::find_pin $cell/CLK] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    continue
  }
  incr port_registers
  set arrival [expr {[dict get $times clk $corner] * 1e12}]
  if {$registers - $arrival > $::env(MFP_PORT_EARLY_PS)} {
    set count [expr {int(($registers - $arrival) / $::env(MFP_BALANCE_STEP_PS))}]
    delay_register $inst $count
    incr delayed
    utl::info FLW 966 [format "post_cts: %s at %.1f ps, %d buffers" $cell $arrival $count]
  }
}
utl::info FLW 967 "post_cts: $delayed of $port_registers port registers delayed towards $registers ps"
estimate_parasitics -placement
global_connect

source [file join [file dirname [info script]] .. post_cts.tcl]
