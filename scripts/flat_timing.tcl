# usage: scripts/flat_timing.sh, which runs this in sta once a mode and corner
# Times the top and its four partition copies as one netlist, each level with
# its own parasitics. With FLAT_TIMING_LEVEL=mfp_plane the partition is timed
# alone against its own constraints.
set level $::env(FLAT_TIMING_LEVEL)
set corner $::env(FLAT_TIMING_CORNER)
set mode $::env(SIGNOFF_MODE)
set result_file $::env(FLAT_TIMING_RESULT)
set planes {u_plane0 u_plane1 u_plane2 u_plane3}
file delete $result_file

proc need {path what} {
  if {$path eq "" || ![file isfile $path]} {
    error "$what missing: '$path'"
  }
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# libraries
# One corner a session, because several corners in one session mix the
# latencies of generated clocks. The macros have a typical view only.
if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $lib_folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_folder/fakeram_256x64.lib $lib_folder/fakeregfile_64x64.lib
foreach library $libraries {
  need $library "Liberty"
  read_liberty $library
}

# netlists
set plane_netlist [setting FLAT_TIMING_PLANE_NETLIST]
set plane_spef [setting FLAT_TIMING_PLANE_SPEF]
need $plane_netlist "partition netlist"
need $plane_spef "partition SPEF"
read_verilog $plane_netlist
if {$level eq "mfp_top"} {
  set top_netlist [setting FLAT_TIMING_TOP_NETLIST]
  set top_spef [setting FLAT_TIMING_TOP_SPEF]
  need $top_netlist "top netlist"
  need $top_spef "top SPEF"
  read_verilog $top_netlist
  link_design mfp_top
  foreach plane $planes {
    if {[get_property [get_cells $plane] ref_name] ne "mfp_plane"} {
      error "$plane is not an instance of mfp_plane"
    }
  }
} elseif {$level eq "mfp_plane"} {
  link_design mfp_plane
} else {
  error "unknown level $level"
}

# Tap cells have no Liberty view and link as black boxes. Any other cell
# without one, the partition's included, would leave its paths untimed.
set leaf_cells 0
set blind {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaf_cells
  if {[get_property $instance liberty_cell] ne "NULL"} continue
  set cell [get_property $instance ref_name]
  if {![string match TAPCELL_ASAP7_75t_* $cell]} {
    lappend blind "[get_full_name $instance] ($cell)"
  }
}
if {[llength $blind]} {
  error "[llength $blind] instances have no Liberty view: [lrange $blind 0 9]"
}
puts "$level: $leaf_cells leaf cells"

# parasitics
if {$level eq "mfp_top"} {
  read_spef $top_spef
  foreach plane $planes {
    read_spef -path $plane $plane_spef
  }
} else {
  read_spef $plane_spef
}

# clock gates
# sta passes no rising edge through an ICG whose ENA or SE is held at 1, and
# the registers behind it would go untimed (shift mode holds every SE at 1).
# Such pins are released to X, so the gate passes the clock as when enabled.
# This is done under the mode's case analysis before the constraints are
# read, so that the port budgets' mean clock arrival counts those registers.
set held [dict create func {0 0 0} shift {1 1 0} capture {1 0 0} bist {0 0 1}]
if {![dict exists $held $mode]} {
  error "unknown mode $mode"
}
set released {}
proc release_gates {} {
  set count 0
  foreach gate [get_cells -hierarchical -filter "ref_name=~ICG*" *] {
    foreach name {ENA SE} {
      set pin [get_pins [get_full_name $gate]/$name]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_logic_dc $pin
        lappend ::released [get_full_name $pin]
        incr count
      }
    }
  }
  return $count
}
foreach port {test_mode scan_en bist_mode} value [dict get $held $mode] {
  set_case_analysis $value [get_ports $port]
}
puts "clock gates: [release_gates] enables released"

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
if {$level eq "mfp_top"} {
  source constraints/mfp_top.sdc

  # The partition's own constraints are not read flat. Of their lines, only
  # the macro derate times anything inside the partition.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
} else {
  source constraints/mfp_plane.sdc
}
set_propagated_clock [all_clocks]
if {[release_gates]} {
  error "the constraints hold clock gate enables that the mode's case analysis did not"
}

# annotation
# Every net with loads must be annotated, a boundary net up to the loads
# inside the partition too. The report lists the missing loads of a partly
# annotated driver below it.
set annotation_file [file dirname $result_file]/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set section ""
set driver ""
set bare {}
set channel [open $annotation_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
    if {$section eq "unannotated"} {
      set pin [sta::find_pin $driver]
      if {$pin eq "NULL"} {
        error "unannotated driver $driver not found"
      }
      set loads 0
      set net [$pin net]
      if {$net ne "NULL"} {
        foreach other [get_pins -of_objects $net] {
          if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
            incr loads
          }
        }
      }
      if {$loads} {
        lappend bare $driver
      }
    } else {
      lappend bare "$driver (in part)"
    }
  } elseif {[string trim $line] ne "" && ![regexp {^  \S} $line]} {
    error "unparsed line in $annotation_file: $line"
  }
}
close $channel
if {[llength $bare]} {
  error "[llength $bare] nets lack parasitics: [lrange $bare 0 9]"
}
puts "annotation: every net with loads annotated"

set case_file [setting FLAT_TIMING_CASE]
if {$case_file ne ""} {
  need $case_file "case file"
  puts "case $case_file"
  source $case_file
}

# static test controls
# The partition's constraints hold its scan_en, test_mode and bist_mode by
# case analysis. Flat, the top's case analysis must reach the same pins.
set copies [expr {$level eq "mfp_top" ? $planes : {{}}}]
foreach copy $copies {
  foreach port {test_mode scan_en bist_mode} value [dict get $held $mode] {
    set net [expr {$copy eq "" ? $port : "$copy/$port"}]
    set loads 0
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      if {[get_full_name $pin] in $released} continue
      incr loads
      set seen [sta::pin_sim_logic_value $pin]
      if {$seen ne $value} {
        error "[get_full_name $pin] on $net is $seen in $mode mode, not $value"
      }
    }
    if {!$loads} {
      error "$net reaches no cell"
    }
  }
}

# path groups
# Boundary paths pass through a partition pin, inside paths start and end
# at registers and macros of one copy.
proc inside {pins copy} {
  set found {}
  foreach pin $pins {
    if {$copy eq "" || [string match $copy/* [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
set groups {}
if {$level eq "mfp_top"} {
  foreach plane $planes {
    set inputs {}
    foreach pin [get_pins -filter "direction==input" $plane/*] {
      if {[get_full_name $pin] ne "$plane/clk"} {
        lappend inputs $pin
      }
    }
    group_path -name $plane/inside -from [inside $clock_pins $plane] -to [inside $data_pins $plane]
    group_path -name $plane/in -through $inputs
    group_path -name $plane/out -through [get_pins -filter "direction==output" $plane/*]
    lappend groups $plane/inside $plane/in $plane/out
  }
} else {
  group_path -name inside -from $clock_pins -to $data_pins
  group_path -name in -from [all_inputs -no_clocks]
  group_path -name out -to [all_outputs]
  set groups {inside in out}
}

# worst paths
proc worst {group side} {
  set paths [find_timing_paths -path_group $group -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set worst_paths [dict create]
foreach group $groups {
  foreach side {max min} {
    dict set worst_paths $group $side [worst $group $side]
    report_checks -path_group $group -path_delay $side -format full_clock -digits 1
  }
}
report_checks -path_delay max -format full_clock -digits 1
report_checks -path_delay min -format full_clock -digits 1

# rows
# A row holds the worst setup and hold slack of its groups and fails below
# its limits. Boundary paths keep 50 ps of functional setup slack, which
# capture mode needs between the top and partitions 1 and 3.
set rows {}
proc row {scope groups setup_limit hold_limit} {
  set worst [dict create max {} min {}]
  set notes {}
  foreach group $groups {
    foreach side {max min} {
      set found [dict get $::worst_paths $group $side]
      if {![llength $found]} {
        lappend notes "no [expr {$side eq "max" ? "setup" : "hold"}] path in $group"
        continue
      }
      set before [dict get $worst $side]
      if {$before eq "" || [lindex $found 0] < [lindex $before 0]} {
        dict set worst $side $found
      }
    }
  }
  set setup [lindex [dict get $worst max] 0]
  set hold [lindex [dict get $worst min] 0]
  set verdict PASS
  if {[llength $notes]} {
    set verdict FAIL
  }
  foreach side {max min} slack [list $setup $hold] limit [list $setup_limit $hold_limit] {
    if {$slack ne "" && $slack < $limit} {
      set verdict FAIL
      lassign [dict get $worst $side] slack from to
      lappend notes "[expr {$side eq "max" ? "setup" : "hold"}] $from to $to"
    }
  }
  lappend ::rows [list $scope $setup $hold $setup_limit $hold_limit $verdict [join $notes "; "]]
}

set all_setup [sta::worst_slack -max]
set all_hold [sta::worst_slack -min]
lappend rows [list all $all_setup $all_hold 0 0 \
  [expr {$all_setup >= 0 && $all_hold >= 0 ? "PASS" : "FAIL"}] ""]
if {$level eq "mfp_top"} {
  set boundary {}
  foreach plane $planes {
    lappend boundary $plane/in $plane/out
  }
  row boundary $boundary [expr {$mode eq "func" ? 50 : 0}] 0
  foreach plane $planes {
    row "$plane inside" [list $plane/inside] 0 0
  }
  if {$mode eq "capture"} {
    row "top to u_plane1" {u_plane1/in} 0 0
    row "u_plane1 to top" {u_plane1/out} 0 0
    row "u_plane3 to top" {u_plane3/out} 0 0
  }
} else {
  row ports {in out} 0 0
  row inside {inside} 0 0
}

set out [open $result_file w]
foreach entry $rows {
  lassign $entry scope setup hold setup_limit hold_limit verdict note
  set line [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $mode $corner $scope \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
    $setup_limit $hold_limit $verdict $note]
  puts "row $line"
  puts $out $line
}
foreach group $groups {
  foreach side {max min} {
    puts "worst $side $group: [dict get $worst_paths $group $side]"
  }
}
close $out
