source [file dirname [info script]]/libraries.tcl
set level $::env(MFP_LEVEL)
set mode $::env(MFP_MODE)
set corner $::env(MFP_CORNER)
set out $::env(MFP_HANDOFF)

# One corner a session: with several loaded, the fast model took the slow
# delays.
read_level_libraries $level $corner $mode
read_db $::env(MFP_ODB)
need_file $::env(MFP_SPEF)
read_spef $::env(MFP_SPEF)

# The model would count the input ports' driving cell into every arc, so
# the mode's constraints are read without it.
set sdc $out/${level}_$mode.sdc
need_file $sdc
set input [open $sdc]
set model_sdc $::env(MFP_WORK)/${level}_${mode}_$corner.sdc
set output [open $model_sdc w]
set command ""
set dropped 0
while {[gets $input line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[string match "set_driving_cell *" $command]} {
    incr dropped
  } else {
    puts -nonewline $output $command
  }
  set command ""
}
close $input
close $output
if {!$dropped} {
  error "no set_driving_cell in $sdc"
}
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $out/${level}_${mode}_$corner.lib

# Ports whose budgets name a generated clock get no arc from
# write_timing_model (the top's shift clocks, generated at the clock muxes):
# their arcs are computed here and added, related to the master's port, at
# the output loads that write_timing_model gave the partition's outputs.
source [file dirname [info script]]/generated_clock_arcs.tcl
set generated [gc_generated_clocks $model_sdc]
set ports [dict filter [gc_port_delays $model_sdc] script {port value} {
  dict exists $generated [lindex $value 1]
}]
if {[dict size $ports]} {
  set arcs [gc_compute_arcs $ports $generated {2.88 5.76 11.52 23.04 46.08 92.16 184.32}]
  set added [gc_add_to_model $out/${level}_${mode}_$corner.lib $arcs {2.88 5.76 11.52 23.04 46.08 92.16 184.32}]
  puts "generated-clock arcs: [dict size $ports] ports with budgets, $added with arcs added"
}
