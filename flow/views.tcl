source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MFP_STAGE)
set sdc [lindex [find_sdc_file $stage.odb] 1]

# The timing model would count the input ports' driving cell into every arc,
# so the views are written from the stage's constraints without it.
set input [open $sdc]
set constraints [read $input]
close $input
set views $::env(MFP_VIEWS)
set ideal_sdc $views/$::env(DESIGN_NAME)_$::env(CORNERS).sdc
set output [open $ideal_sdc w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $output $line
  }
}
close $output

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $ideal_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)

# mean insertion delay of the partition's registers, which the top's clock
# balancing adds to the arrival at each partition's clock pin
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set insertion [open $views/$::env(DESIGN_NAME)_$corner.insertion w]
puts $insertion [format %.1f [mean_clock_arrival clk]]
close $insertion

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
