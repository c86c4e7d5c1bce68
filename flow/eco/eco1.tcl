# ECO 1 on the routed top of release 1.1: the credit check's new cells from the patch edits,
# placed and routed with every other cell and wire kept

set ::stage_input $::env(ECO_START)
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Procedures for the generated edits
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_new_cell {name master x y} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
}

proc eco_connect {name pin net_name} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

proc eco_remove_cell {name} {
  odb::dbInst_destroy [eco_inst $name]
  incr ::eco_removed
}

proc eco_remove_net {name} {
  set net [eco_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco: net $name still has pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}

# Where every cell stands and what every net joins, to find the nets that the edits touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [$iterm getName] [[[$iterm getInst] getMaster] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

proc touched_nets {before} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [$iterm getName] [[[$iterm getInst] getMaster] getName] {*}[[$iterm getInst] getLocation]
    }]]
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
      lappend touched $net
    }
  }
  return $touched
}

# Start: the release's routed database without its fill
set start_cells [llength [$block getInsts]]
remove_fillers
set before [net_pins]
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: start with $start_cells cells, [dict size $locations] without fill"

# Edits
set ::eco_cells {}
set ::eco_removed 0
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $::eco_cells] cells added, $::eco_removed removed"

# Legal sites for the new cells alone: every other cell is locked until routing
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_cells $inst] < 0 && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Each net whose pins changed or moved is routed afresh; every other wire stays.
set touched [touched_nets $before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental

# Antenna diodes on the new wires, placed like the new cells
repair_antennas sg13g2_antennanp
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name]} {
    $inst setPlacementStatus [lindex [dict get $locations $name] 1]
  }
}
set touched_total [touched_nets $before]
foreach net $touched_total {
  if {[$net getWire] ne "NULL" && [lsearch -exact $touched $net] < 0} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
check_antennas -report_file $reports/eco1_antennas.rpt

# Timing on sign-off's extraction rules and Liberty. Repair works where a path misses the ECO's
# aim, ECO_SETUP_SLACK, and only on the new cells and nets: the release's cells and nets are
# dont_touch, so a path of the release alone is left as it was.
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  read_extracted $::env(RESULTS_DIR)/6_final.spef
}
extract_wires
report_scenes eco1_routed
set aim $::env(ECO_SETUP_SLACK)
if {[sta::worst_slack -max] < $aim || [sta::worst_slack -min] < 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]]} {
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $before [$net getName]] && [lsearch -exact $touched_total $net] < 0} {
      lappend held $net
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  set before_repair [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin $aim -skip_last_gasp
  repair_timing -hold
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name]} {
      $inst setPlacementStatus [lindex [dict get $locations $name] 1]
    }
  }
  set repaired [touched_nets $before_repair]
  foreach net $repaired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  puts "eco: timing repair routed [llength $repaired] nets again"
  set touched_total [touched_nets $before]
  extract_wires
  report_scenes eco1_repaired
} else {
  puts "eco: every path meets the aim after the edits, no repair"
}

# Fill, and the router's check on the finished layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antennas.rpt

# What moved: every cell of the start but the removed ones keeps its place
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [lindex [dict get $locations $name] 0] ne [$inst getLocation]} {
    puts "eco: moved $name"
    incr moved
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $locations [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend added [$inst getName]
  }
}
set summary [open $reports/eco1_summary.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed $::eco_removed"
puts $summary "cells_moved $moved"
puts $summary "nets_routed [llength $touched_total]"
foreach name [lsort $added] {
  puts $summary "added $name"
}
close $summary

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final_power.v

# Final timing
extract_wires
report_scenes 6_final
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/6_final_hold.rpt
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells u_sequencer.credit*]] \
  -group_path_count 10 > $reports/eco1_credit_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# GDS: the DEF with the cells' and macros' own layouts
exec klayout -zz \
  -rd def_file=$::env(RESULTS_DIR)/6_final.def \
  -rd design=$::env(DESIGN_NAME) \
  -rd tech_file=$::env(KLAYOUT_TECH_FILE) \
  -rd layer_map=$::env(KLAYOUT_LAYER_MAP) \
  -rd lef_files=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ,] \
  -rd gds_files=[join [concat $::env(SC_GDS) $::env(ADDITIONAL_GDS)] ,] \
  -rd out_file=$::env(RESULTS_DIR)/6_final.gds \
  -r $::env(FLOW_DIR)/common/merge_gds.py >@ stdout 2>@ stderr
