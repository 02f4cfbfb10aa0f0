# repair on global-route parasitics
# this replaces the stage's own repair, in the same order of steps. Setup is repaired first
# and then hold, so that the hold buffers see the final data paths.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
