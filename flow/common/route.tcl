# Global route, antenna repair and detailed route

set ::stage_input $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports

# Global route
# Metal2 is kept lightest because every pin is reached through it, and crowding it slows the router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/5_global_route_setup.rpt

# Repair on the global routes, only where the tree stage's margin was lost
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN) || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_design_all
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  read_constraints
  report_worst_slack -max
  report_worst_slack -min
}

repair_antennas sg13g2_antennanp
check_placement

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/5_antennas.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# Timing on extracted wires
extract_spef $::env(RESULTS_DIR)/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_scenes 5_route
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_route_hold.rpt
