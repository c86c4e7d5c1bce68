# Global route of dedisp_tile

set ::stage_input $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(RESULTS_DIR)/reports/5_1_congestion.rpt -allow_congestion

estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/reports/5_1_congestion_after.rpt

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def

estimate_parasitics -global_routing
read_constraints
set report_prefix 5_1_grt
source $::env(FLOW_DIR)/tile/report.tcl
