# Placement of dedisp_tile

set ::stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The chains are stitched before timing-driven placement, which buffers the
# tie cells behind the free scan outputs and hides them from the stitcher.
global_placement -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# A buffer on every switching port, so that no port meets logic directly
buffer_ports
source $::env(FLOW_DIR)/tile/reset_tree.tcl

estimate_parasitics -placement
repair_design_all

# The core reset reaches every partition and most top registers in one
# cycle from its synchronizer, so its tree is repaired for timing here.
repair_timing -setup
detailed_placement

# Buffers that repair drops over the partition column are legalized up to
# 0.9 mm away, to the strip or region beside it, so the long wires that
# this leaves are repaired once more where the cells now stand.
estimate_parasitics -placement
repair_design_all
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
set report_prefix 3_place
source $::env(FLOW_DIR)/tile/report.tcl
source $::env(FLOW_DIR)/tile/place_checks.tcl
