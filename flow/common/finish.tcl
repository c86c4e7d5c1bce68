# Fill, final views and the merged GDS

set ::stage_input $::env(RESULTS_DIR)/5_eco.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports
set design $::env(DESIGN_NAME)

# Fill cells only: the kit's decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Router's check on the finished layout
drt::check_drc -output_file $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antennas.rpt

# The outline band's obstructions only steer the router. The final views leave them out, because
# the dividers between close pins keep no spacing of their own and would read as spacing faults
# against the pins; the band itself is checked on the wires (make check-outline-band).
if {[info exists ::env(OUTLINE_BAND)]} {
  set band_obstructions [[ord::get_db_block] getObstructions]
  foreach obstruction $band_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "finish: [llength $band_obstructions] outline band obstructions taken out of the final views"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final_power.v

# Final timing on extracted wires
extract_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_scenes 6_final
report_design_area
report_clock_skew
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# Into and out of the SRAMs at both corners
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams]} {
  report_checks -path_delay min_max -to $srams -group_path_count 4 -format end > $reports/6_final_sram.rpt
  report_checks -path_delay min_max -from $srams -group_path_count 4 -format end >> $reports/6_final_sram.rpt
  set report_prefix 6_final
  source $::env(FLOW_DIR)/common/sram_clock.tcl
}

check_power_grid -net VDD
check_power_grid -net VSS

# GDS: the DEF with the cells' and SRAMs' own layouts
exec klayout -zz \
  -rd def_file=$::env(RESULTS_DIR)/6_final.def \
  -rd design=$design \
  -rd tech_file=$::env(KLAYOUT_TECH_FILE) \
  -rd layer_map=$::env(KLAYOUT_LAYER_MAP) \
  -rd lef_files=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ,] \
  -rd gds_files=[join [concat $::env(SC_GDS) $::env(ADDITIONAL_GDS)] ,] \
  -rd out_file=$::env(RESULTS_DIR)/6_final.gds \
  -r $::env(FLOW_DIR)/common/merge_gds.py >@ stdout 2>@ stderr
