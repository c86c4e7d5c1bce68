# Hand-off views of dedisp_tile: LEF, and Liberty at the one corner of this session

set ::stage_input $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)

# Parasitics, with the corner's capacitance, go in before the constraints, so that the port
# budgets see the built tree.
read_extracted $::env(RESULTS_DIR)/6_final.spef

# The view is written from the functional SDC with its driving cells left out, because
# write_timing_model counts the clock port's driver into every arc, and the chip's tree then
# reads the tile's hold at its pins as better than it is. scan_en and test_mode stay free, so
# that the view also carries the arcs of the test ports and of the shift paths.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
foreach port [get_ports {scan_en test_mode}] {
  unset_case_analysis $port
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
if {$::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# Clock arrival at the top's registers and SRAMs, for the chip's tree
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "dedisp_part"} {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend early $arrival
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  puts [format "INSERTION %s %s sinks %d earliest %.3f latest %.3f" [get_name $clock] $corner \
    [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
