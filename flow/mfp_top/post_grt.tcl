# slew after timing repair
# The timing repair at global route takes buffers out again and checks no
# slew after it. It left the net from the BIST start synchronizer to the two
# west start registers, 270 um away, without its buffers, at 679 ps against
# 320 (run 012). The design is repaired once more and the moved cells are
# routed again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
