# ECO of the top: the shared stage, then electrical repair of the nets that the modes hold constant

source $::env(FLOW_DIR)/common/eco.tcl

# The modes hold scan_en and test_mode by case analysis, which takes their nets out of the flow's
# slew and capacitance checks, while sign-off checks those nets too. They are counted here on the
# extracted wires with the case analysis lifted, and repaired where they fail.
proc free_violations {} {
  foreach port [get_ports {scan_en test_mode}] {
    unset_case_analysis $port
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  read_constraints
  return $count
}

set violations [free_violations]
puts "eco: $violations slew and capacitance violations with scan_en and test_mode free"
if {$violations} {
  set before [net_pins]
  global_route -start_incremental
  foreach port [get_ports {scan_en test_mode}] {
    unset_case_analysis $port
  }
  repair_design_all
  read_constraints
  puts "eco: [route_edits $before] nets routed again for slew and capacitance"
  check_antennas -report_file $reports/5_eco_antennas.rpt
  write_db $::env(RESULTS_DIR)/5_eco.odb

  extract_wires
  puts "eco: [free_violations] slew and capacitance violations left"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_scenes 5_eco
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/5_eco_setup.rpt
  report_checks -path_delay min -group_path_count 5 > $reports/5_eco_hold.rpt
}
