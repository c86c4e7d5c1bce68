# Global placement, scan stitch, electrical repair and legal placement

set ::stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
read_constraints

# Sign-off wants a buffer at every port that meets logic, and a register
# pin does not count as one
buffer_ports -inputs -outputs

# First placement by wire length alone, which gives the chains their order
global_placement -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Placement again for timing, with the chains in
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design_all
detailed_placement
check_placement

# The scan enable reaches its thousands of loads through a buffer tree
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
if {[llength [$scan_enable getITerms]] > 8} {
  error "place: scan_en still drives [llength [$scan_enable getITerms]] pins"
}

# Reports
set reports $::env(RESULTS_DIR)/reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_scenes 3_place
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
