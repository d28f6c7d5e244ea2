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
clock_plan::strip_root_tree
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

# A chain of repeaters from the cell that drives load_iterm to that pin,
# along an upright then a level leg; load_iterm alone hangs on the last one.
proc repeat_to_load {load_iterm prefix end_x end_y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MFP_PIN_REPEATER)]
  set spacing [ord::microns_to_dbu $::env(MFP_PIN_REPEATER_UM)]
  set source_net [$load_iterm getNet]
  set source NULL
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "NULL"} {
    utl::error FLW 968 "post_cts: no cell drives [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"
  }
  lassign [$source getLocation] start_x start_y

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

  # the last repeater drives the pin, the first hangs on the source's net
  $load_iterm disconnect
  set load_net [odb::dbNet_create $block "${prefix}_[llength [$block getInsts]]_load"]
  $load_net setSigType [$source_net getSigType]
  $load_iterm connect $load_net
  set cells {}
  foreach point [lreverse $points] {
    set name "${prefix}_[llength [$block getInsts]]"
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    [$repeater findITerm Y] connect $load_net
    lappend cells $repeater
    if {[llength $cells] == $count} {
      [$repeater findITerm A] connect $source_net
    } else {
      set load_net [odb::dbNet_create $block ${name}_net]
      $load_net setSigType [$source_net getSigType]
      [$repeater findITerm A] connect $load_net
    }
  }
  utl::info FLW 963 [format "post_cts: %d repeaters from %s to %s/%s over %.1f um" $count [$source getName] \
    [[$load_iterm getInst] getName] [[$load_iterm getMTerm] getName] [ord::dbu_to_microns $length]]
  return $cells
}

# Repeaters from each mux to its partition's clock pin, along the channel
# that the mux stands in and then under the partition's south edge. With
# the delay buffers alone beside the mux, one BUFx4 drove 160 um of wire
# and the pin saw 318 ps of slew at FF (run 011).
foreach plane {0 1 2 3} {
  set pin [[$block findInst u_plane$plane] findITerm clk]
  set pin_box [$pin getBBox]
  repeat_to_load $pin u_plane${plane}_clock_repeater \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - [ord::microns_to_dbu 3.0]}]
}

# ring phase trunk
# Global placement pulls the ring mux to the ring node in the west column,
# 175 um from the Johnson counter. The flow has no shift clock, so the
# repair at global route buffered the phase-0 wire to the mux's B1 pin as a
# data net after the ring tree had been balanced, and the ring node's
# registers took shift_clk0 about 250 ps after the acknowledge flop at SS
# (run 014). The wire gets its repeaters here, before the ring tree is
# balanced, and no later repair buffers their nets.
set ring_phase [[$block findInst u_test_ctrl/u_ring_clock_mux/u_mux] findITerm B1]
lassign [[$ring_phase getInst] getLocation] ring_x ring_y
foreach cell [repeat_to_load $ring_phase ring_phase_repeater $ring_x $ring_y] {
  [[$cell findITerm Y] getNet] setDoNotTouch 1
}

# clock driver clones
# A tree buffer in the west column drove thirteen leaf buffers over about
# 250 um of M4 and M5; their inputs saw up to 386 ps of slew against 320,
# and the leaves' own delay rose from 30 to 150 ps, which put their
# registers up to 120 ps after the mean (run 014). Repeating such nets
# added a stage to one branch and unbalanced the tree (run 014, first try).
# A clone of the driver, fed from the same net and placed among half of the
# loads, adds no stage: each half gets a short wire. Nets whose loads see
# more than clock_slew_ps at the slow corner, at placement estimates, are
# split, the loads cut in two along the longer side of their box, until
# none is left or after three rounds.
set clock_slew_ps 150.0
proc clock_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && $pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc clone_driver {driver net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
  set input_net [[$driver findITerm A] getNet]
  set name "[$driver getName]_clone_[llength [$block getInsts]]"
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $clone_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$clone findITerm A] connect $input_net
  [$clone findITerm Y] connect $clone_net
  foreach load [lindex $groups 1] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  foreach cell [list $driver $clone] group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 3} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set slew [clock_load_slew $net]
    if {$slew > $clock_slew_ps} {
      utl::info FLW 969 [format "post_cts: %s, %d loads at up to %.1f ps, cloned" [$driver getName] \
        [expr {[llength [$net getITerms]] - 1}] $slew]
      clone_driver $driver $net
      incr split
    }
  }
  utl::info FLW 970 "post_cts: round $round, $split clock drivers cloned"
  if {!$split} {
    break
  }
}

# leaf balance
# The register tree's level-4 branches reached the west column's registers
# 100 to 170 ps before the rest at SS, at placement estimates (run 017), and
# the routed top of run 018 had leaves up to 150 ps apart at FF. Scan hops
# and short paths from early leaves into late ones took most of its 4,704
# hold buffers. Each leaf buffer of clk whose registers arrive more than one
# step ahead of the register mean gets a chain of buffers in front of it,
# rounded down so that none ends up late. A leaf that also drives a clock
# gate or a buffer is left alone, since a delay there would move a subtree
# that is judged by its own leaves, and so is a leaf of a register that
# drives a partition pin, whose early launch the boundary's setup uses.
# Since the clock plan (run 022) the leaves are read on global-route
# parasitics at FF, after the taps are balanced.
proc boundary_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver NULL
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
          dict set found [$driver getName] 1
          break
        }
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $found
}
proc delay_leaf {driver count} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set net [$input getNet]
  lassign [$driver getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "[string map {/ _ . _ \$ _} [$driver getName]]_leaf_delay_$index"
    set buffer [odb::dbInst_create $block $::mfp_balance_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $input connect $net
}

# taps
# The three taps of the clock plan are balanced against each other on
# global-route parasitics at FF, where hold is judged, and the leaves
# within them after that. One BUFx4 in a chain of them adds about 19 ps
# at FF (release 1.0's routed top, run 021).
set balance_corner fast
set balance_step 19.0
clock_plan::refresh
clock_plan::balance_taps $balance_corner $balance_step

set boundary [boundary_registers]
clock_plan::refresh
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set leaves [dict create]
set all_times {}
dict for {pin corners} [dict get $latencies clk] {
  set time [expr {[dict get $corners $balance_corner] * 1e12}]
  lappend all_times $time
  set inst [sta::sta_to_db_inst [$pin instance]]
  set driver NULL
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    dict lappend leaves [$driver getName] $time
  }
}
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set delayed_leaves 0
set leaf_buffers 0
foreach leaf [lsort [dict keys $leaves]] {
  set driver [$block findInst $leaf]
  set movable 1
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $boundary [$inst getName]]} {
      set movable 0
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      continue
    }
    # the tree builder's dummy loads drive nothing
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set movable 0
      }
    }
  }
  set times [dict get $leaves $leaf]
  set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set count [expr {int(($mean - $leaf_mean) / $balance_step)}]
  if {!$movable || $count < 1} {
    continue
  }
  delay_leaf $driver $count
  incr delayed_leaves
  incr leaf_buffers $count
  utl::info FLW 957 [format "post_cts: leaf %s at %.1f ps, %d registers, %d buffers" $leaf $leaf_mean [llength $times] $count]
}
utl::info FLW 958 [format "post_cts: %d leaves delayed towards %.1f ps with %d buffers" $delayed_leaves $mean $leaf_buffers]

clock_plan::refresh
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
clock_plan::refresh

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

clock_plan::refresh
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
set port_cells {}
foreach inst [concat [port_registers $video_inputs in] [port_registers $video_outputs out]] {
  dict set port_cells [$inst getName] $inst
}
set port_registers 0
set delayed 0
# by name: the handles' text, and so their order, changes from run to run
foreach cell [lsort [dict keys $port_cells]] {
  set inst [dict get $port_cells $cell]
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
# scan chains in clock order, once the tree is final
clock_plan::refresh
clock_plan::order_chains $balance_corner
global_connect

# Hold is repaired after global routing, on its parasitics, once the tree
# is balanced on them; here only setup is.
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
  orfs_repair_timing_helper -setup {*}$args
}
source [file join [file dirname [info script]] .. post_cts.tcl]
