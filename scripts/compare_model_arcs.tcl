# Computes the partition's port arcs in shift mode at one corner with the
# procedures that give the top's shift-mode models their arcs
# (flow/handoff/generated_clock_arcs.tcl), here against the partition's port
# clock, at the output loads of the timer's own model of the same view, and
# writes them as Liberty timing groups to MFP_ARCS for comparison.
source $::env(MFP_ROOT)/flow/handoff/libraries.tcl
source $::env(MFP_ROOT)/flow/handoff/generated_clock_arcs.tcl
set corner $::env(MFP_CORNER)
set model $::env(MFP_MODEL_LIB)
read_level_libraries mfp_plane $corner shift
read_db $::env(MFP_ODB)
need_file $::env(MFP_SPEF)
read_spef $::env(MFP_SPEF)
need_file $::env(MFP_MODEL_SDC)
read_sdc $::env(MFP_MODEL_SDC)
set_propagated_clock [all_clocks]

# each output's loads, from the index of its table in the timer's model
set loads [dict create default {2.88 5.76 11.52 23.04 46.08 92.16 184.32}]
set input [open $model]
set pin ""
while {[gets $input line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
    dict set loads $pin [lmap value [split $index ","] {string trim $value}]
  }
}
close $input

set ports [gc_port_delays $::env(MFP_MODEL_SDC)]
set clocks [lsort -unique [lmap value [dict values $ports] {lindex $value 1}]]
if {$clocks ne "shift_clk"} {
  error "expected the budgets against shift_clk alone, found: $clocks"
}
set arcs [gc_compute_arcs $ports [dict create shift_clk {shift_clk clk}] $loads]
set output [open $::env(MFP_ARCS) w]
foreach port [dict keys $arcs] {
  puts $output "    pin(\"$port\") \{"
  puts $output [join [dict get $arcs $port] "\n"]
  puts $output "    \}"
}
close $output
puts "arcs of [dict size $arcs] ports written to $::env(MFP_ARCS)"
