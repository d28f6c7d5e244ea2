# usage: scripts/check_views.sh, which runs this once for each step
# CHECK_VIEWS_STEP=lef (openroad) compares a level's LEF with its database,
# ports (sta) compares one of its Liberty models with its netlist, and sdc
# (sta) reads one mode's SDC on its netlist. Each item prints one PASS or FAIL
# line, and the last line is "check_views: STEP done".
source [file dirname [info script]]/../flow/handoff/libraries.tcl
set step $::env(CHECK_VIEWS_STEP)
set level $::env(MFP_LEVEL)
set views $::env(MFP_HANDOFF)

proc result {ok item {reason ""}} {
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item: $reason"
  }
}

proc first {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text " and [expr {[llength $names] - 5}] more"
  }
  return $text
}

# LEF
# The abstract's statements as write_abstract_lef writes them; any other
# line is a failure.
proc read_lef {path} {
  set lef [dict create macro "" size {} pins {} obstructions {}]
  set channel [open $path]
  set pin ""
  set layer ""
  set section top
  set number {-?[0-9.]+}
  while {[gets $channel line] >= 0} {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR) .* ;$} $line]
        || $line in {UNITS "END UNITS" "END LIBRARY" PORT END}
        || [regexp {^DATABASE MICRONS \d+ ;$} $line]
        || [regexp {^(FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|SHAPE) .* ;$} $line]} {
      continue
    }
    if {[regexp {^MACRO (\S+)$} $line -> name]} {
      dict set lef macro $name
    } elseif {[regexp "^SIZE ($number) BY ($number) ;$" $line -> width height]} {
      dict set lef size [list $width $height]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      set section pin
      dict set lef pins $pin [dict create direction "" use "" shapes {}]
    } elseif {[regexp {^DIRECTION (\S+) ;$} $line -> direction] && $section eq "pin"} {
      dict set lef pins $pin direction $direction
    } elseif {[regexp {^USE (\S+) ;$} $line -> use] && $section eq "pin"} {
      dict set lef pins $pin use $use
    } elseif {$line eq "OBS"} {
      set section obs
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {[regexp "^RECT ($number) ($number) ($number) ($number) ;$" $line -> x0 y0 x1 y1]} {
      set shape [list $layer $x0 $y0 $x1 $y1]
      if {$section eq "pin"} {
        dict with lef {
          dict with pins $pin {
            lappend shapes $shape
          }
        }
      } elseif {$section eq "obs"} {
        dict with lef {
          lappend obstructions $shape
        }
      } else {
        error "unparsed line in $path: $line"
      }
    } elseif {[regexp {^END (\S+)$} $line -> name]} {
      if {$section eq "pin" && $name eq $pin} {
        set section macro
      } elseif {$name ne [dict get $lef macro]} {
        error "unparsed line in $path: $line"
      }
    } else {
      error "unparsed line in $path: $line"
    }
  }
  close $channel
  return $lef
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc shape_key {layer x0 y0 x1 y1} {
  return [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
}

# west, east, south or north for a pin shape on the die's edge, else inside
proc edge_of {x0 y0 x1 y1 width height} {
  if {$x0 == 0} {
    return west
  } elseif {$x1 == $width} {
    return east
  } elseif {$y0 == 0} {
    return south
  } elseif {$y1 == $height} {
    return north
  }
  return inside
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box left bottom right top
  return [expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}]
}

proc check_lef {level views} {
  set path $views/$level.lef
  set lef [read_lef $path]
  read_db $::env(MFP_ODB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]

  result [expr {[dict get $lef macro] eq $level}] "lef $level macro" "MACRO is '[dict get $lef macro]'"
  lassign [dict get $lef size] lef_width lef_height
  result [expr {$lef_width ne "" && abs($lef_width - $width) < 0.0005 && abs($lef_height - $height) < 0.0005}] \
    "lef $level size $width x $height um" "SIZE is $lef_width x $lef_height"

  # pins
  set database_pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [shape_key [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    dict set database_pins [$bterm getName] [dict create direction [$bterm getIoType] \
      use [$bterm getSigType] shapes [lsort $shapes]]
  }
  set lef_pins [dict get $lef pins]
  set missing [lsort [lmap name [dict keys $database_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]]
  set extra [lsort [lmap name [dict keys $lef_pins] {expr {[dict exists $database_pins $name] ? [continue] : $name}}]]
  result [expr {![llength $missing]}] "lef $level: all [dict size $database_pins] database pins present" \
    "[llength $missing] pins in the database but not in the LEF: [first $missing]"
  result [expr {![llength $extra]}] "lef $level: no pin beyond the database's" \
    "[llength $extra] pins in the LEF but not in the database: [first $extra]"

  set wrong {}
  set places [dict create]
  dict for {name pin} $lef_pins {
    if {![dict exists $database_pins $name]} continue
    set expected [dict get $database_pins $name]
    set shapes [lsort [lmap shape [dict get $pin shapes] {shape_key {*}$shape}]]
    if {[dict get $pin direction] ne [dict get $expected direction]} {
      lappend wrong "$name direction [dict get $pin direction]"
    } elseif {[dict get $pin use] ne [dict get $expected use]} {
      lappend wrong "$name use [dict get $pin use]"
    } elseif {$shapes ne [dict get $expected shapes]} {
      lappend wrong "$name shapes"
    }
    if {[dict get $pin use] ni {POWER GROUND}} {
      foreach shape [dict get $pin shapes] {
        lassign $shape layer x0 y0 x1 y1
        dict incr places "[edge_of $x0 $y0 $x1 $y1 $width $height] $layer"
      }
    }
  }
  result [expr {![llength $wrong]}] "lef $level: every pin's direction, use, layer and shapes as in the database" \
    "[llength $wrong] pins differ: [first $wrong]"
  set inside [lmap place [dict keys $places] {expr {[string match inside* $place] ? $place : [continue]}}]
  set summary [join [lmap place [lsort [dict keys $places]] {format "%s %d" $place [dict get $places $place]}] ", "]
  result [expr {![llength $inside] && [dict size $places]}] "lef $level signal pins by edge and layer: $summary" \
    "signal pin shapes off the die's edge: $inside"

  # supply pins
  foreach {net use} {VDD POWER VSS GROUND} {
    set ok [expr {[dict exists $lef_pins $net] && [dict get $lef_pins $net use] eq $use
                  && [llength [dict get $lef_pins $net shapes]]}]
    set layers {}
    if {$ok} {
      set layers [lsort -unique [lmap shape [dict get $lef_pins $net shapes] {lindex $shape 0}]]
    }
    result $ok "lef $level supply pin $net ($use) on $layers" "no $use pin $net with shapes"
  }

  # obstructions
  set obstructed [lsort -unique [lmap shape [dict get $lef obstructions] {lindex $shape 0}]]
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $::env(MFP_MAX_LAYER_LEVEL)} {
      lappend routing [$layer getName]
    }
  }
  set bare [lmap layer $routing {expr {$layer in $obstructed ? [continue] : $layer}}]
  result [expr {![llength $bare]}] "lef $level obstructions on [join $routing ,]" "no obstruction on $bare"

  # keep-out
  # The top's keep-out is the routing obstruction that covers every metal
  # in its database; in the abstract no pin or obstruction may reach into it.
  set keepout {}
  if {$level eq "mfp_top"} {
    set boxes [dict create]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      dict lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
        [[$box getTechLayer] getName]
    }
    set metals {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]]} {
        lappend metals [$layer getName]
      }
    }
    dict for {box layers} $boxes {
      if {[llength [lsort -unique $layers]] == [llength $metals]} {
        set keepout $box
      }
    }
    if {![llength $keepout]} {
      result 0 "lef $level keep-out" "no obstruction over every metal in the database"
    } else {
      set intruders {}
      foreach shape [dict get $lef obstructions] {
        if {[overlaps $keepout {*}[lrange $shape 1 4]]} {
          lappend intruders "OBS $shape"
        }
      }
      dict for {name pin} $lef_pins {
        foreach shape [dict get $pin shapes] {
          if {[overlaps $keepout {*}[lrange $shape 1 4]]} {
            lappend intruders "$name $shape"
          }
        }
      }
      result [expr {![llength $intruders]}] "lef $level keep-out [join $keepout { }] free" \
        "[llength $intruders] shapes reach into it: [first $intruders]"
    }
  }

  # The obstructions must cover the core, outside the keep-out, on every
  # signal layer, so that no chip route crosses the block. Points 5 um apart
  # are tested.
  set core [$block getCoreArea]
  set open {}
  foreach layer $routing {
    set rectangles [lmap shape [dict get $lef obstructions] {
      expr {[lindex $shape 0] eq $layer ? [lrange $shape 1 4] : [continue]}
    }]
    for {set x [expr {[microns [$core xMin]] + 2.5}]} {$x < [microns [$core xMax]]} {set x [expr {$x + 5}]} {
      for {set y [expr {[microns [$core yMin]] + 2.5}]} {$y < [microns [$core yMax]]} {set y [expr {$y + 5}]} {
        if {[llength $keepout] && [overlaps $keepout $x $y $x $y]} continue
        set covered 0
        foreach rectangle $rectangles {
          lassign $rectangle x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend open [format "%s %.2f %.2f" $layer $x $y]
        }
      }
    }
  }
  result [expr {![llength $open]}] "lef $level obstructions cover the core on [join $routing ,]" \
    "[llength $open] points open: [first $open]"
}

# Liberty and netlist
proc port_bits {objects} {
  set names {}
  foreach object $objects {
    if {[$object is_bus]} {
      set members [$object member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        lappend names "[get_name $member] [get_property $member direction]"
      }
      $members finish
    } else {
      lappend names "[get_name $object] [get_property $object direction]"
    }
  }
  return [lsort -unique $names]
}

proc check_ports {level views} {
  read_level_libraries $level SS func
  need_file $views/$level.v
  read_verilog $views/$level.v
  link_design $level
  set ports [port_bits [get_ports *]]
  if {![llength $ports]} {
    error "no port in $views/$level.v"
  }

  # One model a session: with several cells of one name loaded, the timer
  # compares their arcs as corners. The model carries the supply pins,
  # which the logical netlist leaves out.
  set library ${level}_$::env(CHECK_VIEWS_MODEL)
  need_file $views/$library.lib
  read_liberty $views/$library.lib
  set cell [get_lib_cells -quiet $library/$level]
  if {![llength $cell]} {
    result 0 "liberty $library" "no cell $level in library $library"
    return
  }
  set pins [port_bits [get_lib_pins $library/$level/*]]
  set supplies [lmap pin $pins {expr {[lindex $pin 0] in {VDD VSS} ? $pin : [continue]}}]
  set pins [lmap pin $pins {expr {[lindex $pin 0] in {VDD VSS} ? [continue] : $pin}}]
  set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
  set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
  set ok [expr {![llength $missing] && ![llength $extra] && [llength $supplies] == 2}]
  result $ok "liberty $library: [llength $pins] pins as the netlist's ports, with VDD and VSS" \
    "not in the Liberty: [first $missing]; not in the netlist: [first $extra]; supplies: [first $supplies]"

  # A model without a check or an output arc holds no port timing.
  set channel [open $views/$library.lib]
  set text [read $channel]
  close $channel
  set arcs [dict create]
  foreach {match type} [regexp -all -inline {timing_type\s*:\s*(\w+)} $text] {
    dict incr arcs $type
  }
  set checks [expr {[llength [dict filter $arcs key setup_*]] && [llength [dict filter $arcs key hold_*]]}]
  set outputs [expr {[dict exists $arcs rising_edge] || [dict exists $arcs falling_edge]}]
  set summary [join [lmap type [lsort [dict keys $arcs]] {format "%s %d" $type [dict get $arcs $type]}] ", "]
  result [expr {$checks && $outputs}] "liberty $library arcs: $summary" \
    "no setup and hold checks or no clock-to-output arc (arcs: $summary)"
}

# SDC
# The partition is read by its model of the mode's clocking: shift for the
# scan modes, func otherwise.
proc check_sdc {level views} {
  set mode $::env(MFP_MODE)
  if {$level eq "mfp_top"} {
    set model [expr {$mode in {shift capture} ? "shift" : "func"}]
    set ::env(MFP_PARTITION_LIBS) [list SS $views/mfp_plane_${model}_SS.lib]
  }
  read_level_libraries $level SS $mode
  need_file $views/$level.v
  read_verilog $views/$level.v
  link_design $level
  set sdc $views/${level}_$mode.sdc
  need_file $sdc
  read_sdc $sdc
  puts "check_views: $sdc read"

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set findings [dict create]
  set what ""
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> what]} {
      dict set findings $what {}
    } elseif {[regexp {^  (\S.*)$} $line -> name] && $what ne ""} {
      dict lappend findings $what $name
    } else {
      error "unparsed line from check_setup: $line"
    }
  }

  # check_setup lists an endpoint whose only launch is an input without an
  # input delay even when a set_max_delay from that input times it (the
  # asynchronous inputs). Such an endpoint counts as constrained when the
  # timer reports a path to it.
  set timed {}
  foreach what [dict keys $findings] {
    if {![string match "unconstrained endpoint*" $what]} continue
    set left {}
    foreach name [dict get $findings $what] {
      if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
        lappend timed $name
      } else {
        lappend left $name
      }
    }
    if {[llength $left]} {
      dict set findings $what $left
    } else {
      dict unset findings $what
    }
  }
  set summary [join [lmap what [dict keys $findings] {
    format "%d %s (%s)" [llength [dict get $findings $what]] $what [first [dict get $findings $what]]
  }] ", "]
  set note ""
  if {[llength $timed]} {
    set note ", [llength $timed] endpoints timed by set_max_delay alone"
  }
  result [expr {![dict size $findings]}] "sdc ${level}_$mode: check_setup clean, no unconstrained endpoint$note" \
    $summary
}

switch $step {
  lef { check_lef $level $views }
  ports { check_ports $level $views }
  sdc { check_sdc $level $views }
  default { error "unknown step $step" }
}
puts "check_views: $step done"
