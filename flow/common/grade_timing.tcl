# Final timing of a level at the grade that SPEED_GRADE names, as sign-off times it: the layout as
# built, its extracted wires, and the constraints without the flow's extra SRAM hold margin

set ::stage_input $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
set ::signoff_view 1
read_extracted $::env(RESULTS_DIR)/6_final.spef
read_constraints
report_scenes 6_final_timing_$::env(SPEED_GRADE)
