# Partition views for the top: LEF, and Liberty at the one corner of this session

set ::stage_input $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)

# Extracted wires go in before the constraints, so that the port budgets see the built tree.
read_extracted $::env(RESULTS_DIR)/6_final.spef

# The views are read without the SDC's driving cells, which write_timing_model would count into
# every arc and so make the top read hold at the block's pins as better than it is.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
if {$::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
