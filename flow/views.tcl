source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MFP_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
estimate_parasitics -placement
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# The timing model would count the clock port's driving cell into every arc,
# so the inputs are driven ideally here.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set views $::env(MFP_VIEWS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
