# Port arcs against generated clocks, for the timing models.
#
# write_timing_model relates a port's arcs only to clocks that are defined
# on ports. The top's shift clocks are generated at the clock muxes from
# test_clk, so the model it writes for the top in shift mode holds no port
# arc at all. The procedures below compute those arcs in the model's own
# session (one corner loaded) and add them to the written model, related to
# the port of the generated clock's master. Every port delay is set to 0
# against the master clock itself, so that each arc counts from the
# master's edge at its port (a delay against the generated clock would
# count from the generated clock's source pin); clock uncertainty and
# derates are taken out, since the model's user applies its own.
#
# - an input's setup and hold constraints, rise and fall: setup is the
#   master's period less the worst setup slack, hold is the worst hold slack
#   negated. The generated clocks' rising edges are the master's rising
#   edges (checked), so the setup relation between the master and a
#   generated clock is one master period and the hold relation is 0.
# - an output's clock-to-output delay and transition, rise and fall, at the
#   output loads of the model's table: the master's period less the worst
#   setup slack, and the slew at the port.
#
# On a port clock the same computation can be compared with
# write_timing_model's own arcs: scripts/compare_model_arcs.sh does so on the
# partition's shift model.

# The model SDC's lines, continuations joined.
proc gc_sdc_lines {sdc} {
  set input [open $sdc]
  set text [read $input]
  close $input
  return [split [string map [list "\\\n" " "] $text] "\n"]
}

# generated clock -> {master clock, master's source port}
proc gc_generated_clocks {sdc} {
  set lines [gc_sdc_lines $sdc]
  set port_clocks [dict create]
  foreach line $lines {
    if {[regexp {^create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> name port]} {
      dict set port_clocks [string trim $port] $name
    }
  }
  set result [dict create]
  foreach line $lines {
    if {[regexp {^create_generated_clock\s.*-name\s+(\S+)\s.*-source\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} \
           $line -> name source]} {
      set source [string trim $source]
      if {![dict exists $port_clocks $source]} {
        error "generated clock $name: no clock on its source port $source"
      }
      if {![regexp -- {-edges\s+\{(\d+)} $line -> first] || $first % 2 != 1} {
        error "generated clock $name: its first edge is not a rising edge of the master"
      }
      dict set result $name [list [dict get $port_clocks $source] $source]
    }
  }
  return $result
}

# port -> {direction clock} of each port delay in the SDC
proc gc_port_delays {sdc} {
  set result [dict create]
  foreach line [gc_sdc_lines $sdc] {
    if {[regexp {^set_(input|output)_delay\s.*-clock\s+\[get_clocks\s+\{([^\}]+)\}\].*\[get_ports\s+\{([^\}]+)\}\]\s*$} \
           $line -> direction clock port]} {
      if {[dict exists $result $port] && [lindex [dict get $result $port] 1] ne $clock} {
        error "port $port has budgets against two clocks"
      }
      dict set result $port [list $direction $clock]
    }
  }
  return $result
}

proc gc_worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the latest clock-to-output delay of a port for one output transition,
# with an output delay of 0 and no uncertainty: arrival less launch edge
proc gc_output_delay {port transition period} {
  set worst ""
  foreach path_end [find_timing_paths -${transition}_to [get_ports $port] -path_delay max \
                      -group_path_count 1 -endpoint_path_count 1] {
    set delay [expr {[sta::time_sta_ui [$path_end data_arrival_time]]
                      - ([sta::time_sta_ui [$path_end data_required_time]] - $period)}]
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
    }
  }
  return $worst
}

proc gc_port_slew {port transition} {
  set pin [get_ports $port]
  set value [get_property $pin slew_max_$transition]
  return $value
}

# Computes the arcs of the given ports (port -> {direction generated
# clock}), with masters (generated clock -> {master clock, master port}),
# and returns port -> list of Liberty timing groups (text).
proc gc_compute_arcs {ports masters loads} {
  # the model's user applies its own uncertainty and derates
  set_clock_uncertainty 0 [all_clocks]
  unset_timing_derate
  foreach port [dict keys $ports] {
    lassign [dict get $ports $port] direction clock
    set master [lindex [dict get $masters $clock] 0]
    # the budget's own delays go first: replacing a delay that names a
    # reference pin crashes the timer
    if {$direction eq "input"} {
      unset_input_delay -clock [get_clocks $clock] [get_ports $port]
      set_input_delay 0 -clock [get_clocks $master] [get_ports $port]
    } else {
      unset_output_delay -clock [get_clocks $clock] [get_ports $port]
      set_output_delay 0 -clock [get_clocks $master] [get_ports $port]
    }
  }
  set related [dict map {clock value} $masters {lindex $value 1}]
  set arcs [dict create]
  foreach port [dict keys $ports] {
    lassign [dict get $ports $port] direction clock
    if {$direction ne "input"} {
      continue
    }
    set period [get_property [get_clocks [lindex [dict get $masters $clock] 0]] period]
    set groups {}
    foreach {type delay} {hold_rising min setup_rising max} {
      set values {}
      foreach transition {rise fall} {
        set slack [gc_worst_slack -${transition}_from [get_ports $port] -path_delay $delay]
        if {$slack eq "" || abs($slack) > 1e29} {
          set values {}
          break
        }
        lappend values [expr {$type eq "hold_rising" ? -$slack : $period - $slack}]
      }
      if {[llength $values]} {
        lappend groups [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : %s;\n        rise_constraint(scalar) {\n          values(\"%.5f\");\n        }\n        fall_constraint(scalar) {\n          values(\"%.5f\");\n        }\n      }" \
                          [dict get $related $clock] $type {*}$values]
      }
    }
    if {[llength $groups]} {
      dict set arcs $port $groups
    }
  }
  # outputs: one pass a load; loads is a list of loads, or a dict of a
  # list for each port with "default" for the rest
  set outputs [dict keys [dict filter $ports script {port value} {expr {[lindex $value 0] eq "output"}}]]
  if {[llength $loads] % 2 || ![dict exists $loads default]} {
    set loads [dict create default $loads]
  }
  set table [dict create]
  for {set step 0} {$step < [llength [dict get $loads default]]} {incr step} {
    foreach port $outputs {
      set list [expr {[dict exists $loads $port] ? [dict get $loads $port] : [dict get $loads default]}]
      set_load -pin_load [lindex $list $step] [get_ports $port]
      set_load -wire_load 0 [get_ports $port]
    }
    foreach port $outputs {
      set master [lindex [dict get $masters [lindex [dict get $ports $port] 1]] 0]
      set period [get_property [get_clocks $master] period]
      foreach transition {rise fall} {
        dict lappend table $port,$transition,delay [gc_output_delay $port $transition $period]
        dict lappend table $port,$transition,slew [gc_port_slew $port $transition]
      }
    }
  }
  foreach port $outputs {
    if {"" in [dict get $table $port,rise,delay] || "" in [dict get $table $port,fall,delay]} {
      continue
    }
    set list [expr {[dict exists $loads $port] ? [dict get $loads $port] : [dict get $loads default]}]
    set index [join [lmap load $list {format %.5f $load}] ", "]
    set body [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : rising_edge;\n" \
                [dict get $related [lindex [dict get $ports $port] 1]]]
    foreach {group transition kind} {cell_rise rise delay rise_transition rise slew cell_fall fall delay fall_transition fall slew} {
      set values [join [lmap value [dict get $table $port,$transition,$kind] {format %.5f $value}] ","]
      append body [format "        %s(generated_clock_load) {\n          index_1(\"%s\");\n          values(\"%s\");\n        }\n" \
                     $group $index $values]
    }
    append body "      }"
    dict set arcs $port [list $body]
  }
  return $arcs
}

# Adds the arcs to a Liberty file written by write_timing_model: a load
# template after the library's header, and each port's groups at the end
# of its pin group. A pin that already holds a timing group is an error.
proc gc_add_to_model {lib arcs loads} {
  set input [open $lib]
  set lines [split [read $input] "\n"]
  close $input
  set index [join [lmap load $loads {format %.5f $load}] ", "]
  set output {}
  set pin ""
  set added 0
  set template 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line] && [dict exists $arcs $pin]} {
      error "pin $pin of $lib already has timing arcs"
    } elseif {$pin ne "" && [regexp {^    \}\s*$} $line]} {
      if {[dict exists $arcs $pin]} {
        lappend output {*}[dict get $arcs $pin]
        incr added
      }
      set pin ""
    }
    lappend output $line
    if {!$template && [regexp {^\s*nom_voltage\s*:} $line]} {
      lappend output "" "  lu_table_template(generated_clock_load) {" \
        "    variable_1 : total_output_net_capacitance;" "    index_1(\"$index\");" "  }"
      set template 1
    }
  }
  if {!$template} {
    error "no library header in $lib"
  }
  if {$added != [dict size $arcs]} {
    error "$lib: arcs of [dict size $arcs] ports computed, [expr {$added}] added"
  }
  set file [open $lib w]
  puts -nonewline $file [join $output "\n"]
  close $file
  return $added
}
