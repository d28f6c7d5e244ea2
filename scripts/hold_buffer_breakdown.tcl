# usage: scripts/hold_buffer_breakdown.sh, which runs this in openroad once a mode
set mode $::env(HOLD_BREAKDOWN_MODE)
set corner $::env(HOLD_BREAKDOWN_CORNER)
set out $::env(HOLD_BREAKDOWN_OUT)
if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}
set view [dict get {SS slow FF fast} $corner]

# libraries
# The sequential cells come from the build-time copies without the clock
# gates' arc condition, as in flow/eco_scan_hold.tcl, so that registers
# behind a gate whose SE is held at 1 stay timed in the scan modes.
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach library [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_folder/asap7sc7p5t_$library
  }
  read_liberty $::env(HOLD_BREAKDOWN_SEQ_LIBS)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_folder/fakeregfile_64x64.lib
read_liberty $::env(HOLD_BREAKDOWN_VIEWS)/mfp_plane_$view.lib

# The partition's view folds its own clock insertion into the hold time of
# its inputs. It is taken out again, so that the capture clock is read at
# the partition's registers.
set channel [open $::env(HOLD_BREAKDOWN_VIEWS)/mfp_plane_$view.insertion]
set insertion [expr {[string trim [read $channel]] * 1e-12}]
close $channel

# design
read_db $::env(HOLD_BREAKDOWN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(HOLD_BREAKDOWN_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
read_sdc $::env(HOLD_BREAKDOWN_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "$mode $corner: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

proc is_hold_buffer {name} {
  return [regexp {(^|/)(eco_)?hold[0-9]+$} $name]
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

# as the timer prints it, without the database's escapes
proc iterm_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# endpoints: every register, macro or partition pin and output port that the
# buffer's output reaches through buffers and inverters
proc endpoints_of {net {depth 0}} {
  set found {}
  if {$depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list [$bterm getName] port]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[endpoints_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[$master isBlock]} {
      set kind [expr {[string match mfp_plane [$master getName]] ? "partition" : "macro"}]
      lappend found [list [iterm_name $iterm] $kind]
    } elseif {[$master isSequential]} {
      lappend found [list [iterm_name $iterm] register]
    } else {
      lappend found [list [iterm_name $iterm] logic]
    }
  }
  return $found
}

# chain start: the first driver before the buffer that is not a buffer or
# an inverter
proc start_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] port]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {{} none}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set kind [expr {[string match mfp_plane [$master getName]] ? "partition" : "macro"}]
      } else {
        set kind [expr {[$master isSequential] ? "register" : "logic"}]
      }
      return [list [iterm_name $driver] $kind]
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return {{} none}
}

proc group_of {end kind start start_kind} {
  set pin [lindex [split $end /] end]
  if {$pin eq "SI" || [string match scan_out* $end] || [regexp {^u_plane[0-3]/scan_in} $end]
      || ($start_kind eq "port" && [string match scan_in* $start])} {
    return scan
  }
  if {$start_kind eq "port" && [string match s_axis_* $start]} {
    return video
  }
  if {($start_kind eq "port" && [string match m_axis_* $start]) || ($kind eq "port" && [string match m_axis_* $end])} {
    return m_axis
  }
  if {[regexp {^u_plane[0-3]/bc_} $end]} {
    return broadcast
  }
  if {[regexp {^u_plane[0-3]/} $start]} {
    return partition_out
  }
  if {[string match u_config_sync/* $end]} {
    return config_copy
  }
  if {[string match u_ring_node/* $end]} {
    return ring_node
  }
  return other
}

# buffers
# Names are kept as the timer prints them. Patterns need the database's
# escaped form, so get_pins takes that.
set buffers {}
set database_names [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer [$inst getName]]} {
    continue
  }
  set ends [lsort -unique [endpoints_of [[$inst findITerm Y] getNet]]]
  lassign [start_of [[$inst findITerm A] getNet]] start start_kind
  # A buffer that reaches only logic gates takes its group from its timed
  # path (in hold_buffer_table.tcl), unless its chain start gives one.
  set groups {}
  foreach entry $ends {
    lassign $entry end kind
    if {$kind ne "logic"} {
      lappend groups [group_of $end $kind $start $start_kind]
    }
  }
  if {![llength $groups] && [group_of {} logic $start $start_kind] ne "other"} {
    lappend groups [group_of {} logic $start $start_kind]
  }
  set groups [lsort -unique $groups]
  dict set database_names [string map {\\ {}} [$inst getName]] [$inst getName]
  lappend buffers [list [string map {\\ {}} [$inst getName]] [format %.5f [area_of $inst]] $start $start_kind \
    [join [lmap entry $ends {lindex $entry 0}] ,] [join $groups ,]]
}
if {$mode eq "func"} {
  set channel [open $out/buffers.tsv w]
  foreach row $buffers {
    puts $channel [join $row \t]
  }
  close $channel

  # cell area as scripts/check_cell_shares.tcl counts it
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [area_of $inst]}]
    }
  }
  set channel [open $out/cell_area.txt w]
  puts $channel [format %.3f $cell_area]
  close $channel
}
puts "[llength $buffers] hold buffers"

# clock trees
# A clock pin's tree is named by the mux it hangs from, or by the port when
# it has none. The list of tree cells gives the branch.
proc tree_of {iterm} {
  set cells {}
  set net [$iterm getNet]
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        set root [$bterm getName]
      }
      break
    }
    set inst [$driver getInst]
    if {[regexp {([a-z0-9_]+_clock_mux)} [$inst getName] -> mux]} {
      set root $mux
      break
    }
    set cells [linsert $cells 0 [$inst getName]]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && ([is_repeater $inst] || [[$input getMTerm] getName] in {CLK A})} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return [list $root $cells]
}

# the first cell where two branches part, and whether the later one holds
# a clone or delay buffers that the other does not
proc branch_note {launch capture} {
  lassign $launch launch_root launch_cells
  lassign $capture capture_root capture_cells
  if {$launch_root ne $capture_root} {
    return "$launch_root>$capture_root"
  }
  set index 0
  while {$index < [llength $launch_cells] && $index < [llength $capture_cells]
         && [lindex $launch_cells $index] eq [lindex $capture_cells $index]} {
    incr index
  }
  set extra {}
  foreach cell [lrange $capture_cells $index end] {
    if {[regexp {_clone_|_delay_|port_delay} $cell]} {
      lappend extra $cell
    }
  }
  set note "$launch_root, parts after [expr {$index ? [lindex $capture_cells [expr {$index - 1}]] : "root"}]"
  if {[llength $extra]} {
    append note ", capture through [join $extra +]"
  }
  return $note
}

proc early_arrival {pin clock} {
  set times {}
  foreach edge {rise fall} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge min] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        lappend times $time
      }
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : {}}]
}

# the clock pin of the cell that launches from this output pin
proc launch_clock_pin {pin} {
  set found NULL
  foreach candidate [get_pins -of_objects [$pin instance]] {
    set name [get_property $candidate lib_pin_name]
    if {$name in {CLK clk}
        || ($name eq "rclk" && [string match rd_* [get_property $pin lib_pin_name]])} {
      set found $candidate
    }
  }
  return $found
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# paths
# The worst hold path through each buffer in this mode. Launch and capture
# are the clock arrivals at the two register clock pins; a path from a port
# launches at the port's arrival, which is its reference register's clock
# latency. The hold buffers' cell delays are taken off the data path; their
# wires stay in it.
proc buffers_on {path_end} {
  set found {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/Y$} $name -> inst] && [is_hold_buffer $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc record {path_end names} {
  global channel insertion mode timed
  set end_pin [get_property $path_end endpoint]
  set end [get_full_name $end_pin]
  if {[$end_pin is_top_level_port]} {
    set kind port
  } elseif {[regexp {^u_plane[0-3]/} $end]} {
    set kind partition
  } else {
    set kind register
  }
  set start_pin [get_property $path_end startpoint]
  set start [get_full_name $start_pin]
  set start_clock [get_property $path_end startpoint_clock]
  set start_clock_name [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set capture_clock [get_name [$path_end target_clk]]
  set slack [$path_end slack]
  set margin [$path_end margin]
  set capture [$path_end target_clk_delay]
  set required [$path_end data_required_time]
  set skew_term [$path_end clk_skew]

  set points [get_property $path_end points]
  set first_arrival [expr {[get_property [lindex $points 0] arrival] * 1e-12}]
  set end_arrival [$path_end data_arrival_time]
  set buffer_delay 0.0
  set buffer_count 0
  set previous ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [expr {[get_property $point arrival] * 1e-12}]
    if {[regexp {^(.*)/Y$} $name -> inst] && [is_hold_buffer $inst] && $previous ne ""} {
      set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
      incr buffer_count
    }
    set previous $arrival
  }

  set from_port [$start_pin is_top_level_port]
  set launch_tree {}
  # Times are read against the capture edge. The shift clocks of partitions
  # 1 to 3 rise 1.25, 2.5 and 3.75 ns after shift_clk0.
  set capture_edge [[$path_end target_clk] time rise]
  if {$from_port} {
    set launch [expr {$first_arrival - $capture_edge}]
    set uncertainty [expr {$required - $capture_edge - $capture - $margin}]
    set pessimism 0.0
  } else {
    set launch {}
    set launch_pin [launch_clock_pin $start_pin]
    if {$launch_pin ne "NULL"} {
      set launch [early_arrival $launch_pin $start_clock_name]
      set launch_tree [tree_of [sta::sta_to_db_pin $launch_pin]]
    }
    if {$launch eq ""} {
      error "no launch clock arrival for $start in $mode"
    }
    # The timer gives the sums alone: required = capture + uncertainty -
    # pessimism + margin, and clk_skew = launch - capture - uncertainty -
    # pessimism, with the reconvergence credit counted positive.
    set sum [expr {$required - $capture_edge - $capture - $margin}]
    set difference [expr {$launch - $capture - $skew_term}]
    set uncertainty [expr {($sum + $difference) / 2}]
    set pessimism [expr {($difference - $sum) / 2}]
    set launch [expr {$launch + [[sta::find_clock $start_clock_name] time rise] - $capture_edge}]
  }
  # a partition launches at its registers, one insertion after its pin
  if {!$from_port && [string match u_plane?/* $start]} {
    set launch [expr {$launch + $insertion}]
  }
  set data [expr {$end_arrival - $capture_edge - $launch}]

  set capture_tree {port {}}
  if {[$path_end target_clk_path] ne "NULL"} {
    set capture_tree [tree_of [sta::sta_to_db_pin [[$path_end target_clk_path] pin]]]
  }
  set inside 0.0
  if {$kind eq "partition"} {
    set inside $insertion
  }
  set capture [expr {$capture + $inside}]
  set margin [expr {$margin - $inside}]
  if {$from_port} {
    set note "port, [lindex $capture_tree 0] at the capture register"
  } else {
    set note [branch_note $launch_tree $capture_tree]
  }

  set start_kind [expr {$from_port ? "port" : "register"}]
  foreach name $names {
    puts $channel [join [list $name $end [group_of $end $kind $start $start_kind] $mode $start \
      $start_clock_name $capture_clock $from_port [ps $launch] [ps $capture] [ps $pessimism] \
      [ps $uncertainty] [ps $margin] [ps $data] [ps $buffer_delay] $buffer_count [ps $slack] \
      [ps $inside] $note] \t]
    incr timed
  }
}

# One search takes the worst paths through all buffers, a few an endpoint,
# and each path serves every hold buffer on it. A buffer that none of them
# passes is searched alone.
set channel [open $out/paths_$mode.tsv w]
set timed 0
set outputs [lmap row $buffers {get_pins [dict get $database_names [lindex $row 0]]/Y}]
set path_ends [find_timing_paths -path_delay min -through $outputs -sort_by_slack \
  -group_path_count [expr {4 * [llength $buffers]}] -endpoint_path_count 4]
set served [dict create]
foreach path_end $path_ends {
  set names {}
  foreach name [buffers_on $path_end] {
    if {![dict exists $served $name]} {
      dict set served $name 1
      lappend names $name
    }
  }
  if {[llength $names]} {
    record $path_end $names
  }
}
puts "[dict size $served] buffers served by one search"
foreach row $buffers {
  set name [lindex $row 0]
  if {[dict exists $served $name]} {
    continue
  }
  set ends [find_timing_paths -path_delay min -through [get_pins [dict get $database_names $name]/Y] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends]} {
    record [lindex $ends 0] [list $name]
  }
}
close $channel
puts "$timed buffers timed in $mode"
