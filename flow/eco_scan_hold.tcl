# Hold in shift mode on the routed database, for the buffer ECO
# (flow/eco_route.tcl). The flow's constraints leave shift_clk0 out, so no
# repair in the flow sees hold between the ring tree and the tree of the
# top's other registers, which take shift_clk0 through muxes of their own.
# The acknowledge from the configuration copy, an early register of the
# top's tree, reached the ring node's synchronizer 187 ps short at SS and
# 128 ps at FF (run 015, before the ECO), with the ring tree balanced to
# the mean of the top's registers.
#
# One corner a session (CORNERS=slow or fast): with several loaded, a
# generated clock's latency mixes them. Capture mode has the same clocks.
# Writes MFP_ECO_SCAN_HOLD_CORNER.txt: each endpoint under
# MFP_ECO_HOLD_MARGIN_PS, as its instance's name in the database, its pin
# and its slack in ps.
# The sequential cells come from the build-time copies without the clock
# gates' arc condition (make -f flow/flow.mk seq-libs): with it, the
# registers behind a clock gate whose SE is held at 1 are left untimed, and
# a 64 ps miss into the ring node went unseen (run 015, first ECO).
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(SIGNOFF_MODE) shift
set corner $::env(CORNERS)
set replaced 0
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  set copy $::env(MFP_SEQ_LIBS)/[file tail $lib]
  if {[file exists $copy]} {
    set lib $copy
    incr replaced
  }
  read_liberty $lib
}
if {$replaced == 0} {
  utl::error FLW 991 "eco_scan_hold: no sequential library from $::env(MFP_SEQ_LIBS) read"
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(MFP_ECO_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MFP_SDC_FILE)
set_propagated_clock [all_clocks]

set margin $::env(MFP_ECO_HOLD_MARGIN_PS)
set output [open $::env(MFP_ECO_SCAN_HOLD)_$corner.txt w]
set count 0
foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $end endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set slack [sta::time_sta_ui [$end slack]]
  puts $output [format "%s %s %.2f" [$inst getName] [get_property $pin lib_pin_name] $slack]
  incr count
}
close $output
utl::info FLW 990 [format "eco_scan_hold: %d endpoints under %.1f ps of hold in shift mode at the %s corner, worst %.1f ps" \
  $count $margin $corner [sta::time_sta_ui [sta::worst_slack_cmd min]]]
