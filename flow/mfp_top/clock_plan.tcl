# Clock plan of the top
#
# The top's registers stand in two columns, west and east of the four
# partitions, about 380 um apart, with the core clock mux between them in
# the centre channel and a few registers in the channels. One tree builder
# run over all of them made an H-tree over the partitions: its branch points
# fell on the partitions, were legalized into the channels, and the wires
# zig-zagged; the tree builder then repeated its long wires after balancing,
# and the flow cloned its overloaded drivers, so that branches arrived up to
# 160 ps apart at FF on the routed top of release 1.0 (run 021).
#
# Here the tree is planned from where the registers are. The mux drives a
# root buffer where the centre channels cross; from there one repeated trunk
# runs along the horizontal channel to a tap in each column, and a third tap
# beside the root serves the registers in the channels. The tree builder
# then builds one local tree under each tap, with short wires, and the taps
# are balanced against each other on global-route parasitics (post_cts.tcl).
# Everything is found by query: the partitions' outlines give the channels,
# the registers' places give the regions and the taps.

namespace eval clock_plan {
  # trunk repeater and its spacing along the trunk, in um
  variable repeater BUFx24_ASAP7_75t_L
  variable spacing 45.0
  # registers up to this far inside a partition's outer edge still belong to
  # the column beside it, in um
  variable column_reach 10.0
  # balance buffer, as in post_cts.tcl
  variable delay_buffer BUFx4_ASAP7_75t_L
}

proc clock_plan::um {value} {
  return [ord::microns_to_dbu $value]
}

proc clock_plan::centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_plan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the outline of the four partitions and the two channels between them
proc clock_plan::channels {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mfp_plane"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 4} {
    utl::error FLW 971 "clock_plan: found [llength $boxes] partitions, expected 4"
  }
  set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  # the centre channels: the gap between the west and east pairs, and
  # between the south and north pairs
  set west_pair [lmap box $boxes {expr {[lindex $box 0] == $west ? $box : [continue]}}]
  set south_pair [lmap box $boxes {expr {[lindex $box 1] == $south ? $box : [continue]}}]
  set channel_x [expr {([tcl::mathfunc::max {*}[lmap box $west_pair {lindex $box 2}]] + \
                        [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 0] > $west ? [lindex $box 0] : [continue]}}]]) / 2}]
  set channel_y [expr {([tcl::mathfunc::max {*}[lmap box $south_pair {lindex $box 3}]] + \
                        [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 1] > $south ? [lindex $box 1] : [continue]}}]]) / 2}]
  return [dict create west $west east $east south $south north $north channel_x $channel_x channel_y $channel_y]
}

proc clock_plan::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_plan::new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Repeaters every spacing along a path of points, from a net; returns the
# net at the end. The first point is where the path leaves the source.
proc clock_plan::repeat_along {source_net points prefix} {
  variable repeater
  variable spacing
  set step [um $spacing]
  set net $source_net
  set count 0
  set carried 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$step - $carried}]
    while {$at <= $length} {
      set x [expr {$x0 + ($x1 - $x0) * double($at) / max($length, 1)}]
      set y [expr {$y0 + ($y1 - $y0) * double($at) / max($length, 1)}]
      set cell [new_cell $repeater ${prefix}_repeater_$count $x $y]
      [$cell findITerm A] connect $net
      set net [new_net ${prefix}_trunk_$count]
      [$cell findITerm Y] connect $net
      incr count
      set at [expr {$at + $step}]
    }
    set carried [expr {$length - ($at - $step)}]
  }
  return [list $net $count]
}

# Builds the trunks and taps on the net that the core clock mux drives,
# before the tree builder runs. Returns {region tap_net} pairs.
proc clock_plan::build {} {
  variable repeater
  variable column_reach
  set block [ord::get_db_block]
  set mux [$block findInst u_test_ctrl/u_core_clock_mux/u_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 972 "clock_plan: no core clock mux"
  }
  set source [[$mux findITerm Y] getNet]
  set outline [channels]
  dict with outline {}
  set reach [um $column_reach]

  # sinks by region
  set regions [dict create west {} east {} centre {}]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [centre_of [$iterm getInst]] x y
    if {$x < $west + $reach} {
      dict lappend regions west $iterm
    } elseif {$x > $east - $reach} {
      dict lappend regions east $iterm
    } else {
      dict lappend regions centre $iterm
    }
  }

  # the root buffer where the channels cross, fed by the mux
  lassign [centre_of $mux] mux_x mux_y
  set root [new_cell $repeater clock_plan_root $channel_x $channel_y]
  foreach iterm [$source getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  [$root findITerm A] connect $source
  set root_net [new_net clock_plan_root_net]
  [$root findITerm Y] connect $root_net

  set taps {}
  dict for {region sinks} [dict get $regions] {
    if {![llength $sinks]} {
      continue
    }
    # the tap stands at the sinks' median place
    set xs [lsort -integer [lmap iterm $sinks {lindex [centre_of [$iterm getInst]] 0}]]
    set ys [lsort -integer [lmap iterm $sinks {lindex [centre_of [$iterm getInst]] 1}]]
    set tap_x [lindex $xs [expr {[llength $xs] / 2}]]
    set tap_y [lindex $ys [expr {[llength $ys] / 2}]]
    if {$region eq "centre"} {
      # along the vertical channel, then along the row of the registers
      set points [list [list $channel_x $channel_y] [list $channel_x $tap_y] [list $tap_x $tap_y]]
    } else {
      # along the horizontal channel, then up or down the column
      set points [list [list $channel_x $channel_y] [list $tap_x $channel_y] [list $tap_x $tap_y]]
    }
    lassign [repeat_along $root_net $points clock_plan_$region] trunk_net count
    set tap [new_cell $repeater clock_plan_${region}_tap $tap_x $tap_y]
    [$tap findITerm A] connect $trunk_net
    set tap_net [new_net clock_plan_${region}_net]
    [$tap findITerm Y] connect $tap_net
    foreach iterm $sinks {
      $iterm connect $tap_net
    }
    lappend taps $region $tap_net
    utl::info FLW 973 [format "clock_plan: %s tap at (%.1f, %.1f) um, %d sinks, %d trunk repeaters" $region \
      [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] [llength $sinks] $count]
  }
  return $taps
}

# The macro clock pins that pre_cts.tcl took off hang back on the tree of
# their own region (flow/post_cts.tcl reads the net named here).
proc clock_plan::retarget_early_pins {taps} {
  variable column_reach
  set outline [channels]
  set entries {}
  foreach entry $::mfp_early_pins {
    lassign $entry iterm net_name
    lassign [centre_of [$iterm getInst]] x y
    set region centre
    if {$x < [dict get $outline west] + [um $column_reach]} {
      set region west
    } elseif {$x > [dict get $outline east] - [um $column_reach]} {
      set region east
    }
    if {[dict exists $taps $region]} {
      set net_name [[dict get $taps $region] getName]
    }
    lappend entries [list $iterm $net_name]
  }
  set ::mfp_early_pins $entries
}

# Parasitics from a global route of the legalized design, as the clock
# wires will be routed, in place of the placement estimates.
proc clock_plan::refresh {} {
  detailed_placement
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

# the tap that a register's clock comes through, or "" when none
proc clock_plan::region_of_pin {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set name [[$driver getInst] getName]
    if {[regexp {^clock_plan_([a-z]+)_tap$} $name -> region]} {
      return $region
    }
    set input NULL
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# mean clk arrival, in ps at a corner, of the registers under each tap
proc clock_plan::region_means {corner} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times [dict create]
  dict for {pin corners} [dict get $latencies clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set region [region_of_pin [$inst findITerm CLK]]
    if {$region ne ""} {
      dict lappend times $region [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [dict map {region values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Delay buffers in front of each tap whose registers arrive at least a step
# before the latest region's, to the nearest step.
proc clock_plan::balance_taps {corner step} {
  variable delay_buffer
  set block [ord::get_db_block]
  set means [region_means $corner]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {region mean} $means {
    set count [expr {int(round(($latest - $mean) / $step))}]
    utl::info FLW 974 [format "clock_plan: %s registers at %.1f ps (%s), %d delay buffers" $region $mean $corner $count]
    if {$count < 1} {
      continue
    }
    set tap [$block findInst clock_plan_${region}_tap]
    set input [$tap findITerm A]
    set net [$input getNet]
    lassign [$tap getLocation] x y
    $input disconnect
    for {set index 0} {$index < $count} {incr index} {
      set cell [new_cell $delay_buffer clock_plan_${region}_delay_$index $x $y]
      [$cell findITerm A] connect $net
      set net [new_net clock_plan_${region}_delay_${index}_net]
      [$cell findITerm Y] connect $net
    }
    $input connect $net
  }
}

# Scan chains in clock order
#
# The chains were stitched by placement before the tree existed, so a hop
# could run from an early leaf into a late one and need hold buffers. Each
# chain keeps its flops, and so its length; only their order changes: the
# flops are taken leaf by leaf, the leaves from the latest shift-clock
# arrival to the earliest, and within a leaf in a serpentine over bands.
# Every hop then stays on one leaf or runs towards an earlier clock. The
# shift clock reaches the core and the ring node's registers through their
# own muxes, so a probe clock on both muxes' shift inputs gives the order.

# the flops of chain k from scan_in[k] to scan_out[k], following buffers
# that a repair put on a hop
proc clock_plan::chain_members {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set end [[$block findInst scan_out_buffer_$index] findITerm A]
  set members {}
  set seen [dict create]
  while {1} {
    set next NULL
    set frontier [list $net]
    while {[llength $frontier] && $next eq "NULL"} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {$iterm eq $end} {
          return $members
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && ![dict exists $seen [$inst getName]]} {
          set next $inst
          break
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      utl::error FLW 975 "clock_plan: chain $index breaks after [llength $members] flops"
    }
    dict set seen [$next getName] 1
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
}

# buffers left without a load by the new order go, with their nets
proc clock_plan::drop_idle_buffers {names} {
  set block [ord::get_db_block]
  set dropped 0
  while {[llength $names]} {
    set next {}
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr dropped
      if {$input_net eq "NULL"} {
        continue
      }
      set driver [driver_of $input_net]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend next [[$driver getInst] getName]
      }
    }
    set names $next
  }
  return $dropped
}

proc clock_plan::order_chains {corner} {
  set block [ord::get_db_block]
  create_generated_clock -name chain_probe -source [get_ports test_clk] -edges {1 5 9} \
    [get_pins {u_test_ctrl/u_core_clock_mux/u_mux/B1 u_test_ctrl/u_ring_clock_mux/u_mux/B1}]
  set_propagated_clock [get_clocks chain_probe]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] chain_probe]
  set band [ord::microns_to_dbu $::env(MFP_SCAN_BAND)]
  set hops_buffers {}
  for {set chains 0} {$chains < $::env(MFP_SCAN_CHAINS)} {incr chains} {
    set members [chain_members $chains]
    # leaf of each flop and its mean arrival
    set leaves [dict create]
    foreach inst $members {
      set clock_net [[$inst findITerm CLK] getNet]
      set pin [sta::find_pin "[$inst getName]/CLK"]
      set time 0.0
      if {[dict exists $latencies $pin]} {
        set time [expr {[dict get $latencies $pin $corner] * 1e12}]
      } else {
        utl::warn FLW 976 "clock_plan: the shift clock does not reach [$inst getName]"
      }
      lassign [centre_of $inst] x y
      set row [expr {$y / $band}]
      dict lappend leaves [$clock_net getName] [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst $time]
    }
    set order {}
    dict for {leaf flops} $leaves {
      set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 4}]] / [llength $flops]}]
      lappend order [list $mean $leaf]
    }
    set sorted {}
    foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $order]] {
      set flops [dict get $leaves [lindex $entry 1]]
      lappend sorted {*}[lmap flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]] {lindex $flop 3}]
    }
    # stitch again in the new order
    set previous [[$block findBTerm "scan_in\[$chains\]"] getNet]
    foreach inst $sorted {
      set si [$inst findITerm SI]
      set old [$si getNet]
      set driver [driver_of $old]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend hops_buffers [[$driver getInst] getName]
      }
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findInst scan_out_buffer_$chains]
    set input [$out findITerm A]
    set old [$input getNet]
    set driver [driver_of $old]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend hops_buffers [[$driver getInst] getName]
    }
    $input disconnect
    $input connect $previous
    set last [lindex $sorted end]
    lassign [$last getLocation] x y
    $out setLocation $x $y
    utl::info FLW 977 [format "clock_plan: chain %d, %d flops on %d leaves" $chains [llength $sorted] [dict size $leaves]]
  }
  set dropped [drop_idle_buffers $hops_buffers]
  delete_generated_clock [get_clocks chain_probe]
  utl::info FLW 978 "clock_plan: $chains chains in clock order, $dropped buffers of old hops removed"
}

# The tree builder builds a tree on every clock net with more than one sink,
# also on the plan's root net, whose three sinks (two trunk heads and the
# centre trunk) stand far apart. Its buffers and dummy loads there come off
# again, so that each trunk starts at the root buffer.
proc clock_plan::strip_root_tree {} {
  set block [ord::get_db_block]
  set root_net [$block findNet clock_plan_root_net]
  set heads {}
  foreach region {west east centre} {
    set head [$block findInst clock_plan_${region}_repeater_0]
    if {$head eq "NULL"} {
      set head [$block findInst clock_plan_${region}_tap]
    }
    if {$head ne "NULL"} {
      lappend heads $head
    }
  }
  # the nets and cells of the builder's tree between the root and the heads
  set nets [dict create]
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] in $heads} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $nets [[$output getNet] getName]]} {
          dict set nets [[$output getNet] getName] [$output getNet]
          lappend frontier [$output getNet]
        }
      }
    }
  }
  set cells [dict create]
  foreach net [concat [list $root_net] [dict values $nets]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && $inst ni $heads} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  foreach head $heads {
    set input [$head findITerm A]
    $input disconnect
    $input connect $root_net
  }
  foreach inst [dict values $cells] {
    odb::dbInst_destroy $inst
  }
  foreach net [dict values $nets] {
    odb::dbNet_destroy $net
  }
  utl::info FLW 979 "clock_plan: [dict size $cells] tree builder cells taken off the root net, [llength $heads] trunks on the root"
}
