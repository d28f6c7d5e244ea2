# usage: MFP_LEVEL=mfp_plane MFP_ODB=FILE [MFP_CHAINS=10] openroad -no_init -exit scripts/check_floorplan.tcl
set level $::env(MFP_LEVEL)
set chains_expected [expr {[info exists ::env(MFP_CHAINS)] ? $::env(MFP_CHAINS) : 0}]
set root [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(MFP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
set checked 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc fail {message} {
  lappend ::failures $message
}

proc expect {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

# flow settings
set settings [dict create]
set config [open $root/flow/$level/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
set top_layer [dict get {mfp_plane M6 mfp_top M7} $level]
expect {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer} \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
expect {[dict get $settings MIN_ROUTING_LAYER] eq "M2"} \
  "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], not M2"
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach {name box} [list DIE_AREA $die_box CORE_AREA $core_box] {
  foreach actual $box setting [dict get $settings $name] {
    expect {abs($actual - $setting) < 0.001} "$name [dict get $settings $name] differs from the database's $box"
  }
}

# pins
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
    }
  }
  return none
}

if {$level eq "mfp_plane"} {
  set sides {bc_ready east bc_* west px_* east cr_* east clk south rst_n south
             scan_* south test_* south bist_* south}
} else {
  set sides {s_axis_* west m_axis_* east ring_* south scan_* south test_* south
             bist_* south clk south rst_n south}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        expect {$layer eq "M6" || $level eq "mfp_top"} "supply pin [$bterm getName] on $layer, not M6"
      }
    }
    continue
  }
  set name [$bterm getName]
  set wanted none
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set found [edge_of $bterm]
  expect {$wanted ne "none"} "pin $name has no side in the floorplan"
  expect {$found eq $wanted} "pin $name on the $found edge, not $wanted"
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      expect {[$layer getRoutingLevel] <= $top_routing} "pin $name on [$layer getName], above $top_layer"
    }
  }
}

# macros
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b {tolerance 0.05}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

if {$level eq "mfp_plane"} {
  set srams [expr {[dict exists $macros fakeram_256x64] ? [dict get $macros fakeram_256x64] : {}}]
  expect {[llength $srams] == 8} "[llength $srams] fakeram_256x64, not 8"
  lassign $core_box core_left core_bottom core_right core_top
  foreach row {north south} {
    set members {}
    foreach sram $srams {
      lassign [box_of $sram] left bottom right top
      if {($row eq "north" && [near $top $core_top]) || ($row eq "south" && [near $bottom $core_bottom])} {
        lappend members [list $left $right [$sram getOrient] [$sram getName]]
      }
    }
    expect {[llength $members] == 4} "[llength $members] SRAMs flush with the $row core edge, not 4"
    set members [lsort -real -index 0 $members]
    foreach {mirrored plain} $members {
      lassign $mirrored left_a right_a orient_a name_a
      lassign $plain left_b right_b orient_b name_b
      expect {$orient_a eq "MY" && $orient_b eq "R0"} \
        "$row pair $name_a, $name_b is $orient_a, $orient_b, not MY, R0"
      set channel [expr {$left_b - $right_a}]
      expect {$channel >= 9.0 && $channel <= 11.0} \
        "$row pair $name_a, $name_b has a pin channel of $channel um, not about 10"
    }
  }

  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / (($core_right - $core_left) * ($core_top - $core_bottom))}]
  set tolerance [expr {[info exists ::env(MFP_UTIL_TOLERANCE)] ? $::env(MFP_UTIL_TOLERANCE) : 2.0}]
  set target [expr {[info exists ::env(MFP_UTIL_TARGET)] ? $::env(MFP_UTIL_TARGET) : 54.0}]
  puts [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
  expect {abs($utilization - $target) <= $tolerance} \
    [format "utilization %.1f%%, not %.1f%% within %.1f points" $utilization $target $tolerance]
} else {
  lassign $die_box die_left die_bottom die_right die_top
  set width [expr {$die_right - $die_left}]
  set height [expr {$die_top - $die_bottom}]
  expect {$width > $height && abs($width / $height - 1.5) <= 0.05} \
    [format "die %.1f x %.1f um is not 1.5:1 with its long side east-west" $width $height]

  set planes [expr {[dict exists $macros mfp_plane] ? [dict get $macros mfp_plane] : {}}]
  expect {[llength $planes] == 4} "[llength $planes] mfp_plane instances, not 4"
  set lefts {}
  set bottoms {}
  foreach plane $planes {
    expect {[$plane getOrient] eq "R0"} "[$plane getName] in [$plane getOrient], not R0"
    lassign [box_of $plane] left bottom right top
    lappend lefts $left
    lappend bottoms $bottom
    set plane_width [expr {$right - $left}]
    set plane_height [expr {$top - $bottom}]
  }
  set columns [lsort -unique -real $lefts]
  set rows [lsort -unique -real $bottoms]
  expect {[llength $columns] == 2 && [llength $rows] == 2} "partitions not in a 2 x 2 grid"
  if {[llength $columns] == 2 && [llength $rows] == 2} {
    set column_gap [expr {[lindex $columns 1] - [lindex $columns 0] - $plane_width}]
    set row_gap [expr {[lindex $rows 1] - [lindex $rows 0] - $plane_height}]
    expect {$column_gap > 0 && $column_gap <= 12.0} "channel between the columns is $column_gap um"
    expect {$row_gap > 0 && $row_gap <= 12.0} "channel between the rows is $row_gap um"
  }

  # keep-out: 70 um square in the north-east corner
  set keepout [list [expr {$die_right - 70}] [expr {$die_top - 70}] $die_right $die_top]
  lassign $keepout keep_left keep_bottom keep_right keep_top
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $keep_left + 0.05 && [um [$box yMin]] <= $keep_bottom + 0.05
        && [um [$box xMax]] >= $keep_right - 0.05 && [um [$box yMax]] >= $keep_top - 0.05} {
      set blocked 1
    }
  }
  expect {$blocked} "no placement blockage covers the keep-out"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $keep_left + 0.05 && [um [$box yMin]] <= $keep_bottom + 0.05
        && [um [$box xMax]] >= $keep_right - 0.05 && [um [$box yMax]] >= $keep_top - 0.05} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    expect {$layer in $layers} "no routing blockage on $layer over the keep-out"
  }
  foreach inst [$block getInsts] {
    lassign [box_of $inst] left bottom right top
    expect {$right <= $keep_left || $top <= $keep_bottom} "[$inst getName] lies in the keep-out"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set box [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
        lassign $box left bottom right top
        expect {$right <= $keep_left || $top <= $keep_bottom} "[$net getName] wire $box crosses the keep-out"
      }
    }
  }

  set files [expr {[dict exists $macros fakeregfile_64x64] ? [dict get $macros fakeregfile_64x64] : {}}]
  expect {[llength $files] == 8} "[llength $files] fakeregfile_64x64, not 8"
  set east_column [expr {[lindex $columns end] + $plane_width}]
  foreach file $files {
    lassign [box_of $file] left bottom right top
    expect {$left >= $east_column && $top <= $keep_bottom} "[$file getName] not in the east column below the keep-out"
  }
}

# scan
set excluded [dict get $settings MFP_SCAN_EXCLUDE]
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set kept 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {[string match SDF* $master]} {
    expect {!$kept} "$name is a scan flop but should stay out of the chains"
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    expect {$kept} "$name ($master) was not replaced by a scan flop"
  }
}
expect {[llength $scan_flops] > 0} "no scan flops"

# Repair may have put buffers into any net, so both directions look through
# them.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return $iterm
    }
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_buffer $inst]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    }
  }
  return $loads
}

proc scan_ports {net} {
  set ports {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      lappend ports {*}[scan_ports [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  return $ports
}

set stitched 0
foreach flop $scan_flops {
  set si_net [[$flop findITerm SI] getNet]
  expect {$si_net ne "NULL"} "[$flop getName]/SI is not connected"
  if {$si_net eq "NULL"} {
    continue
  }
  set source [source_of $si_net]
  if {$source eq "NULL" || [$source getInst] ne $flop} {
    incr stitched
  }
}
if {$chains_expected == 0} {
  expect {$stitched == 0} "$stitched scan flops are stitched, but no chains were expected"
} else {
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last NULL
    set seen [dict create]
    while {$net ne "NULL"} {
      set next NULL
      foreach load [scan_loads $net] {
        if {![dict exists $seen [$load getName]]} {
          set next $load
        }
      }
      if {$next eq "NULL"} {
        break
      }
      dict set seen [$next getName] 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {$length > 0} {
      lappend lengths $length
      set ports [scan_ports [[$last findITerm QN] getNet]]
      expect {"scan_out\[$index\]" in $ports} "chain from scan_in\[$index\] ends on {$ports}, not scan_out\[$index\]"
      foreach pattern $excluded {
        expect {![string match $pattern [$last getName]]} "chain $index ends on [$last getName]"
      }
    }
  }
  expect {[llength $lengths] == $chains_expected} "[llength $lengths] chains, not $chains_expected"
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    expect {($longest - $shortest) <= 0.02 * $longest} "chains of $shortest to $longest flops, not within 2%"
    expect {[tcl::mathop::+ {*}$lengths] == [llength $scan_flops]} "chains hold [tcl::mathop::+ {*}$lengths] of [llength $scan_flops] scan flops"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "check_floorplan $level: $checked checks, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
