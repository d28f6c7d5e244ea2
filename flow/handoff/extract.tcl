source [file dirname [info script]]/libraries.tcl
set level $::env(MFP_LEVEL)
set out $::env(MFP_HANDOFF)

# The Liberty only sets the units of the kit's via resistances.
read_level_libraries $level SS func
read_db $::env(MFP_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Sign-off extracts with the kit's rules file and one process corner.
# ASAP7 has one rule set, so the three corners' SPEF are one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out/${level}_$corner.spef
}
