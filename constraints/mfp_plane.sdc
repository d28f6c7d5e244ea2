source /opt/signoff/sdc.tcl

# The layout flow reads this file with SIGNOFF_MODE unset. It then times the
# functional clock with scan_en, test_mode and bist_mode free, so that the
# resizer also sees the shift hops and the BIST paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {flow func shift capture bist}} {
  error "mfp_plane.sdc: unknown mode $mode"
}

# clocks
if {$mode in {shift capture}} {
  set clock shift_clk
  set period 5000
  set setup_uncertainty 150
} else {
  set clock clk
  set period 1000
  set setup_uncertainty 30
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
set_clock_uncertainty -hold 10 [get_clocks $clock]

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

# fakeram_256x64 has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# boundary ports
# Both ends are registers, and the top may use 55% of the period outside.
set outside [at_mean_arrival $clock]
set budget [expr {0.55 * $period}]
set inputs [get_ports {rst_n bc_data* bc_valid bc_cfg bc_sof bc_eol cr_return scan_in* bist_start}]
set outputs [get_ports {bc_ready px_* scan_out* bist_done bist_fail}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# In the flow the test controls are free, but static. They start at the
# clock edge, which leaves their fanout trees the whole period.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 $static_inputs
  set_input_delay {*}$outside -min 0 $static_inputs
}
