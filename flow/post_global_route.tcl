# repair on global-route parasitics
# this replaces the stage's own repair, which has no bound on its setup pass. With the
# d2205ad RTL, setup repair on the worst 154 endpoints made 1,230 moves in 12 minutes here
# without changing WNS, so only hold is repaired at this stage. The order of steps is that
# of the stock script.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
