source /opt/signoff/sdc.tcl

# The layout flow reads this file with SIGNOFF_MODE unset. It then times the
# functional clocks with scan_en, test_mode and bist_mode free, so that the
# resizer also sees the shift hops and the BIST paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {flow func shift capture bist}} {
  error "mfp_top.sdc: unknown mode $mode"
}
set scan_mode [expr {$mode in {shift capture}}]

# functional clocks
if {!$scan_mode} {
  create_clock -name clk -period 1000 [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 10 [get_clocks clk]

  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 300 [get_clocks ring_clk]
  set_clock_uncertainty -hold 10 [get_clocks ring_clk]

  set core_clock clk
  set ring_clock ring_clk
}

# test clocks
# test_clk runs the two-flop Johnson counter in every mode; the counter is
# held clear while test_mode is low. Its four phases, Q0, Q1, ~Q0 and ~Q1,
# enter the clock muxes on B1, and the muxes of the top's flops and of the
# ring node take phase 0.
create_clock -name test_clk -period 1250 [get_ports test_clk]
set_clock_uncertainty -setup 150 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]
if {$scan_mode} {
  set phase_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
  set phase_muxes {{u_core_clock_mux u_ring_clock_mux u_plane0_clock_mux}
                   u_plane1_clock_mux u_plane2_clock_mux u_plane3_clock_mux}
  foreach phase {0 1 2 3} {
    set pins {}
    foreach mux [lindex $phase_muxes $phase] {
      lappend pins [get_pins u_test_ctrl/$mux/u_mux/B1]
    }
    # shift clock of partition p, from the counter through its mux input
    create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
      -edges [lindex $phase_edges $phase] $pins
    set_clock_uncertainty -setup 150 [get_clocks shift_clk$phase]
    set_clock_uncertainty -hold 10 [get_clocks shift_clk$phase]
  }

  set core_clock shift_clk0
  set ring_clock shift_clk0
}

# In the flow, which holds the functional and test clocks together,
# test_clk runs only in the test modes, where the muxes deselect clk and
# ring_clk. The counter's only other input, test_mode, is static.
if {$mode eq "flow"} {
  set_clock_groups -physically_exclusive -group {clk ring_clk} -group test_clk
  # Scan hops between clk and ring_clk flops shift on shift_clk0 at 200 MHz,
  # where sign-off times them. Between the functional clocks the flow would
  # set them up in 1 ns less ring_clk's 300 ps uncertainty and the trees'
  # skew, which no mode has (-238 ps at global route, run 011). Their hold
  # is not timed here either, because the ring tree is balanced against the
  # configuration copy on shift_clk0, and the functional clocks reach the
  # two trees through different mux inputs. The scan pins exist only from
  # the floorplan on.
  set scan_pins [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_pins]} {
    set_false_path -from [get_clocks clk] -through $scan_pins -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -through $scan_pins -to [get_clocks clk]
  }
}

# test controls
set static_inputs [get_ports {scan_en test_mode bist_mode}]
set held [dict create func {0 0 0} shift {1 1 0} capture {1 0 0} bist {0 0 1}]
if {$mode ne "flow"} {
  lassign [dict get $held $mode] test_mode scan_en bist_mode

  # test_mode changes only while test_clk is stopped, because it feeds flops on four shift phases 1.25 ns apart
  set_case_analysis $test_mode [get_ports test_mode]
  # scan_en changes only while test_clk is stopped, because no single input delay can serve four shift phases
  set_case_analysis $scan_en [get_ports scan_en]
  # bist_mode changes only while rst_n is low
  set_case_analysis $bist_mode [get_ports bist_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeregfile_64x64 has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# asynchronous inputs
# rst_n, ring_rst_n and bist_start are asynchronous pins, each taken by a
# two-flop synchronizer. The bound keeps the wire to the first stage short.
set_max_delay 1000 -from [get_ports {rst_n ring_rst_n bist_start}]
# no hold relation exists to an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n bist_start}]

# clock crossings
if {!$scan_mode} {
  # The commit request enters mfp_config_sync through its synchronizer, and
  # the shadow set is copied only while the synchronized request is high and
  # the set is frozen, so one clk period bounds every ring path into it.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_config_sync/*]
  # qualified crossing, no hold relation between the clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_config_sync/*]
  # The acknowledge returns through the ring node's synchronizer.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_ring_node/u_acknowledge_sync/*]
  # synchronized crossing, no hold relation between the clocks
  set_false_path -hold -from [get_clocks clk] -to [get_cells u_ring_node/u_acknowledge_sync/*]

  # Scan chains are stitched by placement, so some hops join a clk register
  # to a ring_clk register. scan_en is held low in these modes and no
  # register takes its SI pin, but the timer still times the hop between the
  # two asynchronous clocks. Each direction that has such hops keeps the
  # crossing bound. A top chain that starts in the ring node takes its scan
  # input there: that port counts from ring_clk (see scan ports below).
  set ring_scan_ports {}
  foreach {launch capture} {clk ring_clk ring_clk clk} {
    set launch_names [dict create]
    foreach cell [all_registers -clock $launch -cells] {
      dict set launch_names [get_full_name $cell] 1
    }
    set hops {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $capture -cells] -filter "lib_pin_name==SI"] {
      # back through hold buffers to the register that drives the hop
      set load $pin
      for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"]
        if {[llength $driver] != 1} {
          # a top chain that starts in the ring node
          set port [get_ports -quiet -of_objects [get_nets -of_objects $load]]
          if {$capture eq "ring_clk" && [llength $port] == 1 && [string match scan_in* [get_full_name $port]]} {
            lappend ring_scan_ports [get_full_name $port]
          }
          break
        }
        set cell [get_cells -of_objects $driver]
        if {[dict exists $launch_names [get_full_name $cell]]} {
          lappend hops $pin
          break
        }
        set load [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {[llength $load] != 1} {
          break
        }
      }
    }
    if {[llength $hops]} {
      # scan hop between the asynchronous clocks, sampled only in the scan modes
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to $hops
      # scan hop between the asynchronous clocks, sampled only in the scan modes
      set_false_path -hold -from [get_clocks $launch] -to $hops
    }
  }
}

# port reference
# The port budgets count from the mean clock arrival at the top's own
# registers. Read flat, the partitions' registers are the netlist's own and
# would move that mean later (11 ps at FF in run 018), so they are left out
# there. With the partitions as macros this is at_mean_arrival itself.
proc top_mean_arrival {clock} {
  if {![get_property [get_cells u_plane0] is_hierarchical]} {
    return [at_mean_arrival $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins
  set own {}
  set times {}
  dict for {pin corners} $pins {
    if {[string match u_plane* [get_full_name $pin]]} continue
    dict set own $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $own]} {
    return [list -clock $name]
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set offset 0
    dict for {corner time} [dict get $rising $name] {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $offset [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "mfp_top.sdc: $name reaches no top register upright"
  }
  return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

# ports
# RGB-D input 450 ps and output stream 500 ps in the functional modes, ring
# 4.0 ns in every mode, every other timed port 2.0 ns in the scan modes.
set core_outside [top_mean_arrival $core_clock]
set ring_outside [top_mean_arrival $ring_clock]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

set video_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set video_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tdest* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set status_outputs [get_ports {bist_done bist_fail}]
if {$scan_mode} {
  set_input_delay {*}$core_outside -max 2000 $video_inputs
  set_output_delay {*}$core_outside -max 2000 [concat $video_outputs $status_outputs]
} else {
  set_input_delay {*}$core_outside -max 450 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
  set_input_delay {*}$core_outside -max 500 [get_ports m_axis_tready]
  set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
  set_output_delay {*}$core_outside -max 500 [get_ports {m_axis_tdata* m_axis_tdest* m_axis_tvalid m_axis_tlast m_axis_tuser}]
  set_output_delay {*}$core_outside -max 500 $status_outputs
}
set_input_delay {*}$core_outside -min 0 $video_inputs
set_output_delay {*}$core_outside -min 0 [concat $video_outputs $status_outputs]
# In the flow the test controls are free, but static. They start at the
# clock edge, and their fanout trees, which span the die, get two periods.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 $static_inputs
  set_input_delay {*}$core_outside -min 0 $static_inputs
  # static: scan_en and test_mode change only while test_clk is stopped, bist_mode only in reset
  set_multicycle_path -setup 2 -from $static_inputs
  set_multicycle_path -hold -end 1 -from $static_inputs
}

# scan ports
# Chains 0 to 5 are the top's and shift on phase 0, chains 6+10p to 15+10p
# belong to partition p and shift on its phase.
# Phases 1 to 3 clock no register of the top, so their ports count from
# the partition's clock pin. The partition's insertion delay then stays in
# the hold check at its first scan flop, as on the chip, where the tester
# cannot see the partition's tree. The flow takes the same reference.
set scan_outside [dict create]
foreach phase {0 1 2 3} {
  if {$phase == 0} {
    dict set scan_outside $phase [expr {$scan_mode ? [top_mean_arrival shift_clk0] : $core_outside}]
  } else {
    set clock [expr {$scan_mode ? "shift_clk$phase" : $core_clock}]
    # read flat, the partition's pin is hierarchical and its root buffer takes the clock
    set reference [get_pins u_plane$phase/clk]
    if {[get_property [get_cells u_plane$phase] is_hierarchical]} {
      set reference [get_pins u_plane$phase/clk_root_buffer/A]
    }
    dict set scan_outside $phase [list -clock $clock -reference_pin $reference]
  }
}
# The flow times them at the clock edge, like the static test controls,
# because it shifts at 1 GHz in place of 200 MHz.
# Outside the scan modes the ring node's registers run on ring_clk. A top
# chain whose first register is one of them has its scan input, and its
# scan output with it, counted from ring_clk's mean there, so that the
# input's path stays within one clock; on the clk mean it was a crossing
# whose bound also counted clk's insertion delay (587 ps at SS, run 015).
# In func and bist the scan outputs are false paths (below); the flow times
# that chain's output from ring_clk's mean with no budget. In the scan
# modes the ring node shifts on phase 0 with the top's other chains.
set scan_budget [expr {$scan_mode ? 2000 : 0}]
if {![info exists ring_scan_ports]} {
  set ring_scan_ports {}
}
for {set chain 0} {$chain < 46} {incr chain} {
  set outside [dict get $scan_outside [expr {$chain < 6 ? 0 : ($chain - 6) / 10}]]
  if {"scan_in\[$chain\]" in $ring_scan_ports} {
    set outside $ring_outside
  }
  set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
if {$mode in {func bist}} {
  # scan_en is held low, so no scan flop takes scan_in
  set_false_path -from [get_ports scan_in*] -to [get_clocks [list $core_clock $ring_clock]]
  # the tester reads scan_out only in the scan modes, and nothing else samples it
  set_false_path -to [get_ports scan_out*]
}
