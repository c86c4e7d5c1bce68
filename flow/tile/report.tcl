# Timing, limits and size of a stage

set reports $::env(RESULTS_DIR)/reports
report_checks -path_delay max -scenes [dict keys [dict filter $::scene_corners value slow]] -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${report_prefix}_setup.rpt
report_checks -path_delay min -scenes [dict keys [dict filter $::scene_corners value fast]] -group_path_count 10 \
  -format full_clock_expanded -digits 3 > $reports/${report_prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_prefix}_limits.rpt

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
if {![info exists ::scenes_reported($report_prefix)]} {
  report_scenes $report_prefix
}
