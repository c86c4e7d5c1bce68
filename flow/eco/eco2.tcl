# Metal-only ECO on the base's routed top: the patch's logic on the nearest free spares, with
# every cell where it stands and only the changed nets routed again

set ::stage_input $::env(ECO_START)
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Spares still free: tied inputs, no load
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_g*_tie*_net [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set ::spares {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_tielo" && [spare_free $inst]} {
    dict lappend ::spares [[$inst getMaster] getName] $inst
  }
}
set ::eco_map {}
set ::eco_used {}

# Edit helpers for the generated edits
proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  if {[dict exists $::eco_map $name]} {
    return [dict get $::eco_map $name]
  }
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
  lappend ::eco_new_nets $name
}

# Nearest free spare of a master to a point, optionally within one group
proc nearest_spare {master x y {group ""}} {
  if {![dict exists $::spares $master]} {
    error "eco: no spare of $master"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares $master] {
    if {[lsearch -exact $::eco_used $inst] >= 0} {
      continue
    }
    if {$group ne "" && ![string match spare_g${group}_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# The patch's cell takes the spare, which leaves its tie nets. The spare and its tie net leave
# do-not-touch only while its pins move.
proc eco_map_cell {name inst x y} {
  if {$inst eq ""} {
    error "eco: no free spare left for $name"
  }
  lappend ::eco_used $inst
  dict set ::eco_map $name $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
      $tie_net setDoNotTouch 0
      $iterm disconnect
      $tie_net setDoNotTouch 1
    }
  }
  lassign [$inst getLocation] spare_x spare_y
  lappend ::eco_cells [list $name $inst [ord::dbu_to_microns [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]]
}

# While the edits are read, new cells and their pins wait, so that connected cells can be mapped
# together. Afterwards (antenna diodes) a new cell takes the nearest spare at once.
proc eco_new_cell {name master x y} {
  if {$::eco_deferred} {
    dict set ::pending $name [list $master $x $y]
    return
  }
  eco_map_cell $name [nearest_spare $master $x $y] $x $y
}

proc eco_connect {name pin net_name} {
  if {[dict exists $::pending $name] && ![dict exists $::eco_map $name]} {
    dict lappend ::pending_pins $name [list $pin $net_name]
    return
  }
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
}

# Mapping by cluster
# Cells joined by new nets form a cluster, which goes into the one spare group that holds its
# masters at the least cost. The cost sums, over every old net that the cluster reads or drives,
# the distance from the group to that net's driver or load, weighted by how little setup slack
# the base has there, so that a new wire lands on a net with slack and a tap on a critical net
# stays short.
proc pin_weight {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    return 1.0
  }
  return [expr {1.0 + 20.0 * max(0.0, 1.5 - $slack)}]
}

# Half-perimeter wire length of a cell's nets, each weighted as its driver's slack asks, with the
# cell on one spare and the other cells of its cluster where they are assigned
proc cell_wire {name inst assigned cell_nets net_cells fixed weights} {
  lassign [$inst getLocation] own_x own_y
  set total 0
  foreach net_name [lsort -unique [dict get $cell_nets $name]] {
    set points [dict get $fixed $net_name]
    lappend points [list $own_x $own_y]
    foreach other [dict get $net_cells $net_name] {
      if {$other ne $name} {
        lappend points [[dict get $assigned $other] getLocation]
      }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set total [expr {$total + [dict get $weights $net_name] * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  }
  return $total
}

proc eco_map_pending {} {
  set block [ord::get_db_block]
  set names [dict keys $::pending]

  # clusters through new nets
  set cluster {}
  foreach name $names {
    dict set cluster $name $name
  }
  proc cluster_root {name} {
    upvar cluster cluster
    while {[dict get $cluster $name] ne $name} {
      set name [dict get $cluster $name]
    }
    return $name
  }
  foreach net $::eco_new_nets {
    set members {}
    foreach name $names {
      foreach entry [dict get $::pending_pins $name] {
        if {[lindex $entry 1] eq $net} {
          lappend members $name
        }
      }
    }
    for {set i 1} {$i < [llength $members]} {incr i} {
      dict set cluster [cluster_root [lindex $members $i]] [cluster_root [lindex $members 0]]
    }
  }
  set clusters {}
  foreach name $names {
    dict lappend clusters [cluster_root $name] $name
  }

  # spare groups and their centres
  set centres {}
  dict for {master insts} $::spares {
    foreach inst $insts {
      regexp {^spare_g(\d+)_} [$inst getName] all group
      lassign [$inst getLocation] x y
      dict lappend centres $group [list $x $y]
    }
  }
  dict for {group points} $centres {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set centres $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }

  dict for {root members} $clusters {
    # old pins that the cluster reads through its taps or drives through its new nets
    set anchors {}
    foreach name $members {
      foreach entry [dict get $::pending_pins $name] {
        set net_name [lindex $entry 1]
        if {[lsearch -exact $::eco_new_nets $net_name] < 0} {
          set net [eco_net $net_name]
          set driver [$net getFirstOutput]
          if {$driver ne "NULL"} {
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            lassign [$driver getAvgXY] found x y
            lappend anchors [list $x $y [pin_weight $pin]]
          }
        } else {
          foreach iterm [[eco_net $net_name] getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] found x y
            lappend anchors [list $x $y [pin_weight $pin]]
          }
        }
      }
    }

    # Groups ranked by cost; each cell takes a spare of its master from the best group that still
    # has one, so a cluster that one group holds stays together.
    set ranked {}
    dict for {group centre} $centres {
      lassign $centre group_x group_y
      set cost 0.0
      foreach anchor $anchors {
        lassign $anchor x y weight
        set cost [expr {$cost + $weight * (abs($x - $group_x) + abs($y - $group_y))}]
      }
      lappend ranked [list $group $cost]
    }
    set ranked [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
    set assigned {}
    foreach name $members {
      lassign [dict get $::pending $name] master x y
      set spare ""
      foreach group $ranked {
        set spare [nearest_spare $master $x $y $group]
        if {$spare ne ""} {
          break
        }
      }
      if {$spare eq ""} {
        error "eco: no free spare of $master left for $name"
      }
      dict set assigned $name $spare
      lappend ::eco_used $spare
    }

    # Wire length: each cell in turn moves to the free spare of its master, in the eight best
    # groups, that gives its nets the least weighted half-perimeter with the pins already placed.
    set cell_nets {}
    set net_cells {}
    foreach name $members {
      foreach entry [dict get $::pending_pins $name] {
        dict lappend cell_nets $name [lindex $entry 1]
        dict lappend net_cells [lindex $entry 1] $name
      }
    }
    set fixed {}
    set weights {}
    dict for {net_name cells} $net_cells {
      set points {}
      foreach iterm [[eco_net $net_name] getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
      }
      dict set fixed $net_name $points
      set weight 1.0
      set driver [[eco_net $net_name] getFirstOutput]
      if {[lsearch -exact $::eco_new_nets $net_name] < 0 && $driver ne "NULL"} {
        set weight [pin_weight [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      }
      dict set weights $net_name $weight
    }
    set nearby [lrange $ranked 0 7]
    for {set pass 0} {$pass < 4} {incr pass} {
      set moves 0
      foreach name $members {
        set master [lindex [dict get $::pending $name] 0]
        set current [dict get $assigned $name]
        set best $current
        set best_length [cell_wire $name $current $assigned $cell_nets $net_cells $fixed $weights]
        foreach inst [dict get $::spares $master] {
          if {[lsearch -exact $::eco_used $inst] >= 0} {
            continue
          }
          regexp {^spare_g(\d+)_} [$inst getName] all group
          if {[lsearch -exact $nearby $group] < 0} {
            continue
          }
          set length [cell_wire $name $inst $assigned $cell_nets $net_cells $fixed $weights]
          if {$length < $best_length} {
            set best $inst
            set best_length $length
          }
        }
        if {$best ne $current} {
          set ::eco_used [lsearch -all -inline -not -exact $::eco_used $current]
          lappend ::eco_used $best
          dict set assigned $name $best
          incr moves
        }
      }
      if {!$moves} {
        break
      }
    }

    set groups_used {}
    foreach name $members {
      set spare [dict get $assigned $name]
      set ::eco_used [lsearch -all -inline -not -exact $::eco_used $spare]
      lassign [dict get $::pending $name] master x y
      eco_map_cell $name $spare $x $y
      regexp {^spare_g(\d+)_} [$spare getName] all group
      lappend groups_used $group
    }
    puts "eco: cluster of [llength $members] cells in spare groups [lsort -unique -integer $groups_used]"
  }

  # the waiting connections
  foreach name $names {
    foreach entry [dict get $::pending_pins $name] {
      eco_connect $name {*}$entry
    }
  }
}

# A cell that the patch leaves without loads stays in place with its inputs, since removing it
# would change the base layers.
proc eco_remove_cell {name} {
  eco_inst $name
  lappend ::eco_unloaded $name
}

proc eco_remove_net {name} {
  eco_net $name
}

# What every net joins, to find the nets that the edits touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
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
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
      lappend touched $net
    }
  }
  return $touched
}

proc reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets that break the antenna rule, from the checker's report
proc antenna_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line all name]} {
      lappend nets $name
    }
  }
  if {[string trim $text] ne "" && ![llength $nets]} {
    error "eco: antenna report $report names no net"
  }
  return [lsort -unique $nets]
}

# Start: the base's routed database, fill included
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set before [net_pins]
puts "eco: start with [dict size $locations] cells, [llength [dict get $::spares sg13g2_inv_1]] free inv_1 spares"

# Base timing, for the weights of the mapping
read_extracted [file rootname $::env(ECO_START)].spef

# Edits
set ::eco_cells {}
set ::eco_unloaded {}
set ::eco_new_nets {}
set ::pending {}
set ::pending_pins {}
set ::eco_deferred 1
global_route -start_incremental
source $::env(ECO_EDITS)
eco_map_pending
set ::eco_deferred 0
puts "eco: [llength $::eco_cells] spares used, [llength $::eco_unloaded] cells left without loads"

# Spare inputs freed from their tie nets are routed again with the rest: a tie net keeps its
# other spares. Each net whose pins changed is routed afresh, and every other wire stays.
set touched [touched_nets $before]
reroute $touched
puts "eco: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

# Antennas: a new net that breaks the rule takes the nearest free spare diode, beside the
# sink that the checker names, and is routed again. No cell is added.
for {set round 0} {$round < 3} {incr round} {
  check_antennas -report_file $reports/eco2_antennas_$round.rpt
  set failing [antenna_nets $reports/eco2_antennas_$round.rpt]
  if {![llength $failing]} {
    break
  }
  set diodes {}
  foreach name $failing {
    set net [eco_net $name]
    set sink [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lassign [[$sink getInst] getLocation] x y
    set diode antenna_$name
    eco_new_cell $diode sg13g2_antennanp $x $y
    eco_connect $diode A $name
    lappend diodes $net
  }
  puts "eco: round $round, [llength $failing] nets over the antenna rule take spare diodes"
  global_route -start_incremental
  reroute [touched_nets $before]
  global_route -end_incremental
  detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
}
if {[llength [antenna_nets $reports/eco2_antennas_$round.rpt]]} {
  error "eco: antenna violations left after $round rounds"
}
set touched [touched_nets $before]

# The router's check on the finished layout
global_connect
check_placement
drt::check_drc -output_file $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antennas.rpt

# What moved: every cell of the base keeps its place and master
set moved 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    error "eco: $name is not a cell of the base"
  }
  lassign [dict get $locations $name] location status master
  if {$location ne [$inst getLocation]} {
    puts "eco: moved $name"
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    puts "eco: resized $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $locations]} {
  error "eco: the base had [dict size $locations] cells, the ECO has [llength [$block getInsts]]"
}

# Change list: the spares used with their places, and the nets routed again
set summary [open $reports/eco2_summary.txt w]
puts $summary "# Generated by flow/eco/eco2.tcl: change list of the metal-only ECO"
puts $summary "cells_added 0"
puts $summary "cells_removed 0"
puts $summary "cells_moved $moved"
puts $summary "cells_resized $changed"
puts $summary "spares_used [llength $::eco_cells]"
puts $summary "nets_routed [llength $touched]"
foreach entry $::eco_cells {
  lassign $entry name inst distance
  lassign [$inst getLocation] x y
  puts $summary [format "spare %s %s at %.2f %.2f for %s, %.1f um from the patch's place" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $name $distance]
}
foreach name $::eco_unloaded {
  puts $summary "unloaded $name"
}
foreach net [lsort [lmap net $touched {$net getName}]] {
  puts $summary "net $net"
}
close $summary

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final_power.v

# Final timing on extracted wires
extract_spef $::env(RESULTS_DIR)/6_final.spef
report_scenes 6_final
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/6_final_hold.rpt
set spare_pins [get_pins -quiet -of_objects [get_cells [lmap entry $::eco_cells {[lindex $entry 1] getName}]]]
if {[llength $spare_pins]} {
  report_checks -path_delay min_max -through $spare_pins -group_path_count 10 > $reports/eco2_paths.rpt
}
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
