source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MFP_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
estimate_parasitics -placement
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set report [open $::env(REPORTS_DIR)/${stage}_paths.txt w]

proc module_of {name} {
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return (top)
  }
  return [lindex $parts 0]
}

# summary
set block [ord::get_db_block]
set cells 0
set flavours [dict create L 0 R 0 SL 0]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts $report [format "%-28s %s" design "$::env(DESIGN_NAME) at $stage"]
puts $report [format "%-28s %d" "cells (no taps or macros)" $cells]
dict for {flavour count} $flavours {
  puts $report [format "%-28s %d (%.1f%%)" "cells ${flavour}VT" $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "%-28s %.1f%%" "utilization" $utilization]
foreach corner {slow fast} {
  puts $report [format "%-28s %.1f ps" "setup WNS $corner" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  puts $report [format "%-28s %.1f ps" "setup TNS $corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
  puts $report [format "%-28s %.1f ps" "hold WNS $corner" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# worst setup paths at the slow corner, one for each endpoint
# The test controls are static in every mode, and their flow budget only
# sizes the fanout trees, so their paths are left out of the list.
set static_inputs {scan_en test_mode bist_mode}
set static_failures 0
set static_worst 0.0
puts $report "\nslack_ps  startpoint  endpoint"
set by_module [dict create]
set listed 0
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {$start in $static_inputs} {
    if {$slack < 0} {
      incr static_failures
      set static_worst [expr {min($static_worst, $slack)}]
    }
    continue
  }
  if {[incr listed] <= 40} {
    puts $report [format "%8.1f  %s  %s" $slack $start $end]
  }
  if {$slack >= 0} {
    continue
  }
  set key "[module_of $start] -> [module_of $end]"
  if {![dict exists $by_module $key]} {
    dict set by_module $key [list 0 $slack 0.0]
  }
  lassign [dict get $by_module $key] count worst total
  dict set by_module $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

puts $report [format "\nfailing endpoints from the test controls: %d, worst %.1f ps" $static_failures $static_worst]
puts $report "\nfailing endpoints by start and end module (slow corner)"
puts $report [format "%-50s %6s %9s %10s" "start -> end" count worst_ps total_ps]
foreach key [lsort [dict keys $by_module]] {
  lassign [dict get $by_module $key] count worst total
  puts $report [format "%-50s %6d %9.1f %10.1f" $key $count $worst $total]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_paths.txt]
