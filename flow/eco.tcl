# Threshold-voltage ECO on the routed database. Cells on the setup paths
# that miss the margin at the slow corner move to the SLVT flavour of the
# same cell, which has the same footprint and pins, so the routing stays as
# it is and only the GDS is written again. Hold buffers and the clock tree
# keep their flavour. A swap that costs hold at the fast corner is undone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set db [ord::get_db]
set margin $::env(MFP_ECO_MARGIN_PS)
set hold_floor $::env(MFP_ECO_HOLD_PS)

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set hold_before [worst_hold]
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  # names first: a swap invalidates the paths found
  set names {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      lappend names [get_full_name [$pin instance]]
    }
  }
  set changes {}
  foreach name [lsort -unique $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [string match *hold* $name] || [string match clk* $name]} {
      continue
    }
    set master [faster_master $inst]
    if {$master eq "NULL"} {
      continue
    }
    dict set changes $name [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }
  if {![dict size $changes]} {
    break
  }
  # Swaps on the paths that now miss the hold floor go back first, and the
  # whole round only if that is not enough.
  set floor [expr {min($hold_before, $hold_floor)}]
  if {[worst_hold] < $floor} {
    set hold_names {}
    foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
                   -endpoint_path_count 1 -slack_max $floor] {
      foreach pin [[$end path] pins] {
        lappend hold_names [get_full_name [$pin instance]]
      }
    }
    foreach name [lsort -unique $hold_names] {
      if {[dict exists $changes $name]} {
        lassign [dict get $changes $name] inst master
        $inst swapMaster $master
        dict unset changes $name
      }
    }
  }
  if {[worst_hold] < $floor} {
    dict for {name entry} $changes {
      lassign $entry inst master
      $inst swapMaster $master
    }
    utl::warn FLW 971 "eco: round $round undone, hold would fall to [format %.1f [worst_hold]] ps"
    break
  }
  incr swapped [dict size $changes]
  utl::info FLW 972 [format "eco: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round \
    [dict size $changes] [expr {[sta::worst_slack_cmd max] * 1e12}] [worst_hold]]
}
utl::info FLW 973 [format "eco: %d cells to SLVT, setup %.1f ps, hold %.1f ps" $swapped \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [worst_hold]]

set eco_dir $::env(MFP_ECO_RESULTS)
file mkdir $eco_dir
write_db $eco_dir/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_final.sdc
