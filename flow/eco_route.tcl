# Buffer ECO on the routed database, after the threshold-voltage swaps, in
# the flow's constraints (flow mode) at the slow and the fast corner,
# against the parasitics extracted from the routed layout.
#
# MFP_ECO_STEP=edit makes the edits, routes the changed nets globally and
# writes eco_grt.odb before detailed routing. Detailed routing on a routed
# block can stop with DRT-1231 on a pin beside a new cell whose net was not
# touched; MFP_ECO_STEP=retry then reads eco_grt.odb again, takes the wires
# off the nets of the pins listed in MFP_ECO_FREE_PINS, and routes again.
# flow.mk runs the retries.
#
# The edits:
# - port registers: a register that a chain of port delay buffers makes
#   later than the register mean by more than MFP_ECO_PORT_SKEW_PS at one
#   corner loses the last buffer of its chain, if it stays within that
#   bound at every corner;
# - video inputs: an input whose setup slack is under MFP_ECO_SETUP_PS
#   loses the hold buffers next to its port, one at a time, while its hold
#   slack stays over MFP_ECO_HOLD_MARGIN_PS with the buffer's slow-corner
#   delay taken off;
# - shift-mode hold: a chain of hold buffers at each endpoint that
#   flow/eco_scan_hold.tcl found under MFP_ECO_HOLD_MARGIN_PS in shift mode;
# - slew repair with no buffer weaker than BUFx4, setup repair to
#   MFP_ECO_SETUP_MARGIN_PS that removes no buffer, then hold repair to
#   MFP_ECO_HOLD_MARGIN_PS that keeps setup over MFP_ECO_SETUP_MARGIN_PS.
# Unchanged cells stay where they are; only new and resized cells move, and
# only the nets that touch them are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(MFP_ECO_STEP)
if {$step eq "edit"} {
  # The project's constraints are read again, not the copy written after
  # the tree: their port budgets count from the routed tree's mean arrival,
  # as in sign-off.
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(MFP_ECO_SPEF)
  }
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $::env(MFP_SDC_FILE)
} elseif {$step eq "retry"} {
  load_design eco_grt.odb 6_1_fill.sdc
} else {
  utl::error FLW 980 "eco_route: MFP_ECO_STEP is $step, not edit or retry"
}

set block [ord::get_db_block]
# the stock steps set it themselves; without it repair takes the HB delay
# cells, which the project does not use
set_dont_use $::env(DONT_USE_CELLS)

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a buffer leaves the netlist: its loads go over to its input net
proc remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    utl::error FLW 981 "eco_route: [$inst getName] drives port [$bterm getName]"
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc free_pins {file} {
  set block [ord::get_db_block]
  set input [open $file]
  set freed 0
  foreach name [split [string trim [read $input]] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 982 "eco_route: no instance for pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  close $input
  utl::info FLW 983 "eco_route: wires taken off $freed nets"
}

if {$step eq "edit"} {
  set_propagated_clock [all_clocks]

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental

  # port registers
  set limit $::env(MFP_ECO_PORT_SKEW_PS)
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  proc clock_at {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    return [expr {[dict exists $times clk] ? [dict get $times clk] : {}}]
  }
  set shortened 0
  set chains 0
  set latest -inf
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set buffer [driver_of [$clock_pin getNet]]
    if {$buffer eq "NULL" || ![string match *_port_delay_* [$buffer getName]]} {
      continue
    }
    incr chains
    set at_register [clock_at "[$inst getName]/CLK"]
    set at_input [clock_at "[$buffer getName]/A"]
    set at_output [clock_at "[$buffer getName]/Y"]
    if {![dict size $at_register] || ![dict size $at_input] || ![dict size $at_output]} {
      continue
    }
    set late 0
    set fits 1
    foreach corner {slow fast} {
      set offset [expr {([dict get $at_register $corner] * 1e12) - [dict get $means $corner]}]
      set delay [expr {([dict get $at_output $corner] - [dict get $at_input $corner]) * 1e12}]
      if {$offset > $limit} {
        set late 1
      }
      set latest [expr {max($latest, $offset)}]
      if {$offset - $delay < -$limit} {
        set fits 0
      }
    }
    if {$late && $fits} {
      remove_buffer $buffer
      incr shortened
    }
  }
  utl::info FLW 984 [format "eco_route: %d of %d port register delay chains shortened by one buffer, latest register %.1f ps after the mean" \
    $shortened $chains $latest]

  # video inputs
  set removed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || !([string match s_axis_t* $name] || $name eq "m_axis_tready")} {
      continue
    }
    set port [get_ports $name]
    while {[get_property $port slack_max] < $::env(MFP_ECO_SETUP_PS)} {
      set loads [lsearch -all -inline -not [[$bterm getNet] getITerms] NULL]
      if {[llength $loads] != 1} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      if {![string match hold* [$buffer getName]]} {
        break
      }
      set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
                       [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
      if {[get_property $port slack_min] - $delay < $::env(MFP_ECO_HOLD_MARGIN_PS)} {
        break
      }
      remove_buffer $buffer
      incr removed
    }
  }
  utl::info FLW 985 "eco_route: $removed hold buffers taken off the video inputs"

  # shift-mode hold
  # flow/eco_scan_hold.tcl lists, a corner a session, the endpoints that
  # shift mode takes under the margin. Each gets a chain of hold buffers
  # at its pin, counted with the delay that such a buffer showed in a
  # chain of them on the routed top (run 015: ten beside the ring node's
  # synchronizer gave 119 ps at FF, about 12 ps each; run 016: four at a
  # ring input gave 33.8 ps, about 8.5 ps each), taken as 25 ps at SS and
  # 8 ps at FF, while the pin's setup slack in these constraints stays over
  # the setup floor plus one buffer's slow delay.
  set step_ps [dict create slow 25.0 fast 8.0]
  set needs [dict create]
  foreach corner {slow fast} {
    set input [open $::env(MFP_ECO_SCAN_HOLD)_$corner.txt]
    foreach line [split [string trim [read $input]] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      # split, not a list: the names hold backslashes
      lassign [split [string trim $line] " "] inst_name pin_name slack
      set count [expr {int(ceil(($::env(MFP_ECO_HOLD_MARGIN_PS) - $slack) / [dict get $step_ps $corner]))}]
      set key [list $inst_name $pin_name]
      if {![dict exists $needs $key] || [dict get $needs $key] < $count} {
        dict set needs $key $count
      }
    }
    close $input
  }
  set inserted 0
  set held_back 0
  set index 0
  dict for {key count} $needs {
    lassign $key inst_name pin_name
    if {[$block findInst $inst_name] eq "NULL"} {
      utl::error FLW 988 "eco_route: no instance $inst_name"
    }
    set pin [sta::find_pin "$inst_name/$pin_name"]
    for {set added 0} {$added < $count} {incr added} {
      if {[get_property $pin slack_max] < $::env(MFP_ECO_SETUP_PS) + 60.0} {
        incr held_back
        break
      }
      incr index
      insert_buffer -buffer_cell $::env(MFP_ECO_HOLD_BUFFER) -load_pins [list $pin] \
        -buffer_name eco_hold$index -net_name eco_hold_net$index
      incr inserted
    }
  }
  utl::info FLW 989 "eco_route: $inserted hold buffers at [dict size $needs] shift-mode endpoints, $held_back chains cut short by setup"

  # A BUFx2 that slew repair put ahead of a scan input's repeater chain
  # left the next repeater at 322 ps at SS against 320 in sign-off (run
  # 015): the new nets' slew is estimated before they are routed, so slew
  # repair takes no buffer weaker than BUFx4.
  set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
  set_dont_use $weak_buffers
  repair_design -slew_margin $::env(MFP_ECO_SLEW_MARGIN)
  unset_dont_use $weak_buffers
  set_dont_use $::env(DONT_USE_CELLS)
  # setup first, keeping the hold buffers; hold repair then keeps setup
  repair_timing -setup -setup_margin $::env(MFP_ECO_SETUP_MARGIN_PS) -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $::env(MFP_ECO_HOLD_MARGIN_PS) -setup_margin $::env(MFP_ECO_SETUP_MARGIN_PS)
  utl::info FLW 986 [format "eco_route: setup %.1f ps, hold %.1f ps at placement of the new cells" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

  # new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  utl::info FLW 975 "eco_route: [llength $changed] cells added or resized"

  # everything else stays where it is
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 976 "eco_route: [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  orfs_write_db $::env(RESULTS_DIR)/eco_grt.odb
} else {
  free_pins $::env(MFP_ECO_FREE_PINS)
}

if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 987 "eco_route: detailed routing stopped: $message"
  exit 2
}
# antennas on the routed-again nets
for {set pass 0} {$pass < 2 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 977 "eco_route: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
