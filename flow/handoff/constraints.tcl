source [file dirname [info script]]/libraries.tcl
set level $::env(MFP_LEVEL)
set mode $::env(MFP_MODE)
set out $::env(MFP_HANDOFF)

# The reference register of each port budget is chosen at SS, the corner of
# the budgets, with that corner alone loaded: with several, the latencies
# of the top's generated clocks mix.
read_level_libraries $level SS $mode
read_db $::env(MFP_ODB)
need_file $::env(MFP_SPEF)
read_spef $::env(MFP_SPEF)

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(MFP_ROOT)/constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out/${level}_$mode.sdc
