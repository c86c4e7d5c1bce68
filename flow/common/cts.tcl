# Clock tree, macro clock taps and timing repair

set ::stage_input $::env(RESULTS_DIR)/3_spares.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_DIR)/common/macro_clock.tcl

# Macro clock pins stay off the tree, which then balances the flip-flops alone.
set macro_pins [macro_clock_pins]
set srams [lmap entry $macro_pins {
  if {![string match RM_IHPSG13_* [[[$block findInst [lindex $entry 0]] getMaster] getName]]} continue
  lindex $entry 0
}]
set macro_clock_nets {}
foreach entry $macro_pins {
  lassign $entry name pin_name
  set pin [[$block findInst $name] findITerm $pin_name]
  dict set macro_clock_nets $name [$pin getNet]
  $pin disconnect
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tree_options [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)]
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  lappend tree_options -buf_list $::env(CTS_BUF_LIST)
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]

# Macro clock taps
# Estimates of long clock links can be far from the extracted wires, so the ECO stage trims these
# taps again on the routed layout.
foreach entry $macro_pins {
  lassign $entry name pin_name
  set inst [$block findInst $name]
  set prefix [macro_prefix $name]
  set neighbours [macro_neighbours $name]
  set neighbour_arrival [mean_arrival $neighbours slow]

  # The buffer in front of the pin's edge of the macro
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set edges [list \
    [expr {$pin_y - [$box yMin]}] {0 -1} [expr {[$box yMax] - $pin_y}] {0 1} \
    [expr {$pin_x - [$box xMin]}] {-1 0} [expr {[$box xMax] - $pin_x}] {1 0}]
  lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] step_x step_y
  set offset [ord::microns_to_dbu 12.0]
  set buffer [$block findInst ${prefix}_clock]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${prefix}_clock]
    set buffer_net [odb::dbNet_create $block ${prefix}_clock_net]
    [$buffer findITerm X] connect $buffer_net
    $pin connect $buffer_net
    $buffer setLocation [expr {$pin_x + $step_x * $offset}] [expr {$pin_y + $step_y * $offset}]
    $buffer setPlacementStatus PLACED
  }

  set aim [expr {$neighbour_arrival - [macro_lead $name $pin_name]}]
  set taps [clock_taps [dict get $macro_clock_nets $name] $pin_x $pin_y $aim 0.2]
  if {![llength $taps]} {
    error "cts: no tree net arrives before [format %.3f $aim] ns for $name"
  }

  # The best-ranked taps are tried. The neighbours are timed again at each, and the link kept is the
  # one closest to the aim, counting any shift of the neighbours against it.
  set best ""
  set best_miss 1e9
  foreach tap [lrange $taps 0 7] {
    lassign $tap tap_net rank distance
    foreach chained {0 1} {
      clock_link $prefix $tap_net $buffer $chained
      estimate_parasitics -placement
      set shift [expr {[mean_arrival $neighbours slow] - $neighbour_arrival}]
      set miss [expr {abs([lead_error $name $pin_name $neighbours]) + abs($shift)}]
      if {$miss < $best_miss} {
        set best [list $tap_net $chained]
        set best_miss $miss
      }
    }
  }
  clock_link $prefix [lindex $best 0] $buffer [lindex $best 1]
  puts [format "cts: %s/%s from %s%s, %.3f ns from the aim" $name $pin_name [[lindex $best 0] getName] \
    [expr {[lindex $best 1] ? " through a chain" : ""}] $best_miss]
}
detailed_placement

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

set report_prefix 4_cts
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/sram_clock.tcl

# Reports
set reports $::env(RESULTS_DIR)/reports
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_scenes 4_cts
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/4_cts_hold.rpt
if {[llength $srams]} {
  set sram_cells [get_cells $srams]
  report_checks -path_delay min -to $sram_cells -group_path_count 8 -format end > $reports/4_cts_sram_hold.rpt
  report_checks -path_delay min -from $sram_cells -group_path_count 8 -format end >> $reports/4_cts_sram_hold.rpt
}

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
