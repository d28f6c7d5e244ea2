# Threshold-voltage touch-up on the routed database after the buffer ECO,
# against the parasitics extracted from it. The buffer ECO judges its new
# nets before they are routed, and run 016 routed 33 ps below its estimate
# on the m_axis_tready paths. Cells on the setup paths that miss
# MFP_TOUCHUP_SETUP_PS at the slow corner move from the RVT to the LVT
# flavour of the same cell, which has the same footprint and pins, so the
# routing stays as it is. Hold buffers and the clock tree keep their
# flavour, and a swap that takes hold under MFP_ECO_HOLD_PS is undone. The
# constraints are the project's, read again as in the buffer ECO.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MFP_TOUCHUP_IN)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MFP_TOUCHUP_IN)/6_final.spef
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MFP_SDC_FILE)
set_propagated_clock [all_clocks]

set margin $::env(MFP_TOUCHUP_SETUP_PS)
set hold_floor $::env(MFP_ECO_HOLD_PS)

proc lvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
}

proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

utl::info FLW 950 [format "eco_touchup: before, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [worst_hold]]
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
    if {$inst eq "NULL" || [string match *hold* $name] || [string match clk* $name] \
          || [string match *port_delay* $name] || [[$inst getMaster] isSequential]} {
      continue
    }
    set master [lvt_master $inst]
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
    utl::warn FLW 951 "eco_touchup: round $round undone, hold would fall to [format %.1f [worst_hold]] ps"
    break
  }
  incr swapped [dict size $changes]
  utl::info FLW 952 [format "eco_touchup: round %d, %d cells to LVT, setup %.1f ps, hold %.1f ps" $round \
    [dict size $changes] [expr {[sta::worst_slack_cmd max] * 1e12}] [worst_hold]]
}
utl::info FLW 953 [format "eco_touchup: %d cells to LVT, setup %.1f ps, hold %.1f ps" $swapped \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [worst_hold]]

write_db $::env(MFP_TOUCHUP_OUT)/6_1_fill.odb
