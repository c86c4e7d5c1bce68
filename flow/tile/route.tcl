# Detailed route of dedisp_tile

set ::stage_input $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Antenna cells at the partitions
# The partition's abstract carries no antenna values, so check_antennas and repair_antennas pass a
# long top-level wire into a partition gate, or from a partition's driver into a top-level gate.
# A diode goes beside every partition input, just outside the partition column, and beside every
# top-level gate that a partition drives.
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master "partition_diode_$::diodes"]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}

set margin [ord::microns_to_dbu 6.0]
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "dedisp_part"} {
    continue
  }
  set box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$x - [$box xMin] < [$box xMax] - $x} {
        add_diode $net [expr {[$box xMin] - $margin}] $y
      } else {
        add_diode $net [expr {[$box xMax] + $margin}] $y
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          add_diode $net {*}[$gate getLocation]
        }
      }
    }
  }
}
puts "route: $diodes antenna cells at the partitions"
global_connect
detailed_placement
check_placement

# Global route again, with the new cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min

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
set report_prefix 5_route
source $::env(FLOW_DIR)/tile/report.tcl
