# early macro clocks
# Each pin that pre_cts.tcl took off goes onto the register tree's net
# MFP_EARLY_CLOCK_LEVELS buffers above the leaves, on the net of that depth
# that passes nearest the pin. The register tree is the branch of the pin's
# old net with the most register sinks.
proc clock_children {net} {
  set children {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  return [list $children $sinks]
}

proc clock_tree {root} {
  set levels [dict create]
  set sinks 0
  set frontier [list $root]
  set depth 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lassign [clock_children $net] children count
      dict set levels [$net getName] [list $depth $count $net]
      incr sinks $count
      lappend next {*}$children
    }
    set frontier $next
    incr depth
  }
  return [list $levels $sinks]
}

# distance from a point to the nearest cell on a net, driver or load
proc net_distance {net x y} {
  set distance inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set distance [expr {min($distance, $d)}]
  }
  return $distance
}

proc register_tree {root} {
  lassign [clock_children $root] branches
  set best {}
  set best_sinks -1
  foreach branch $branches {
    lassign [clock_tree $branch] levels sinks
    if {$sinks > $best_sinks} {
      set best $levels
      set best_sinks $sinks
    }
  }
  set by_depth [dict create]
  dict for {name entry} $best {
    lassign $entry depth count
    dict incr by_depth $depth $count
  }
  set leaf_depth 0
  set most 0
  dict for {depth count} $by_depth {
    if {$count > $most} {
      set leaf_depth $depth
      set most $count
    }
  }
  return [list $best $leaf_depth]
}

proc hang {iterm tree leaf_depth levels} {
  set target [expr {max(0, $leaf_depth - $levels)}]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest NULL
  set distance inf
  dict for {name entry} $tree {
    lassign $entry depth count net
    if {$depth != $target} {
      continue
    }
    set d [net_distance $net $x $y]
    if {$d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }

  # The tree net's driver may stand far off. A buffer beside the pin takes
  # that long wire's slew off the macro's clock pin.
  set block [ord::get_db_block]
  set name "[string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MFP_EARLY_CLOCK_BUFFER)] $name]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $nearest
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  utl::info FLW 923 "post_cts: [[$iterm getInst] getName] clocked from [$nearest getName], depth $target of $leaf_depth"
}

set block [ord::get_db_block]
set roots [dict create]
foreach entry $::mfp_early_pins {
  lassign $entry iterm net_name
  dict lappend roots $net_name $iterm
}
dict for {net_name iterms} $roots {
  lassign [register_tree [$block findNet $net_name]] tree leaf_depth
  foreach iterm $iterms {
    hang $iterm $tree $leaf_depth $::env(MFP_EARLY_CLOCK_LEVELS)
  }
}

# far registers
# The tree builder can hang a lone register, such as a port flop at the
# south pins, straight on an upper tree net whose driver stands 60 um away.
# At the end of that wire its clock pin saw 72 ps of slew at TT (run 009),
# over the 60 ps limit. Such a register gets its own buffer beside it.
set reach [ord::microns_to_dbu $::env(MFP_CLOCK_REACH_UM)]
set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set driver_box [$driver getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
    if {$distance > $reach} {
      lappend far [list $iterm $net $distance]
    }
  }
}
foreach entry $far {
  lassign $entry iterm net distance
  set inst [$iterm getInst]
  set name "[string map {/ _ . _ \$ _} [$inst getName]]_clock_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MFP_EARLY_CLOCK_BUFFER)] $name]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  utl::info FLW 924 [format "post_cts: %s clocked through %s, %.1f um from %s" [$inst getName] $name \
    [ord::dbu_to_microns $distance] [$net getName]]
}

# clock root
# The tree's first branches leave the clock port itself, so the slew that
# the top's tree brings to the port reaches each branch differently. Hold
# inside a partition read 13 ps worse in flat timing than alone (run 011).
# One buffer beside the port drives every branch.
if {[info exists ::env(MFP_CLOCK_ROOT_BUFFER)]} {
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set root_net [odb::dbNet_create $block clk_root]
  $root_net setSigType CLOCK
  if {[$port_net getNonDefaultRule] ne "NULL"} {
    $root_net setNonDefaultRule [$port_net getNonDefaultRule]
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MFP_CLOCK_ROOT_BUFFER)] clk_root_buffer]
  set port_box [$port getBBox]
  $root setLocation [$port_box xMin] [expr {max([$port_box yMin], [ord::microns_to_dbu 2.16])}]
  $root setPlacementStatus PLACED
  set loads [llength [$root_net getITerms]]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  utl::info FLW 925 "post_cts: clk_root_buffer drives the $loads loads of the clock port"
}

global_connect

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again once the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(MFP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
