# Spare cells for metal-only changes, in groups spread over the placed standard cells

set ::stage_input $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_DIR)/common/read_platform.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# One group, by master: the logic of a late change, the design's own scan flip-flop, and diodes
# for the antennas of its new nets, since a diode added later would be a base-layer change.
set group_cells {
  sg13g2_sdfrbpq_1 1
  sg13g2_inv_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_nand4_1 1
  sg13g2_xnor2_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_buf_4 1
  sg13g2_antennanp 2
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# Standard cells of the level, fill and spares aside
proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER" || [string match spare_g* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $cells
}

# Groups follow the cells: the cells are halved along the longer side of their bounding box, each
# half taking its share of the groups, until every part holds one group. A group then stands at
# the cell nearest its part's centroid, so it never lands in a channel, a halo or the outline band.
proc spare_parts {cells groups} {
  if {$groups <= 1} {
    return [list $cells]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $cells]
  set first [expr {$groups / 2}]
  set split [expr {int(round([llength $sorted] * double($first) / $groups))}]
  return [concat \
    [spare_parts [lrange $sorted 0 [expr {$split - 1}]] $first] \
    [spare_parts [lrange $sorted $split end] [expr {$groups - $first}]]]
}

proc part_anchor {cells} {
  set count [llength $cells]
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign $cell x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set best ""
  set best_distance ""
  foreach cell $cells {
    lassign $cell x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

set cells [standard_cells]
set groups [expr {max(1, int(ceil([llength $cells] / double($::env(SPARE_CELLS_PER_GROUP)))))}]
set anchors [lmap part [spare_parts $cells $groups] {part_anchor $part}]
puts "spares: [llength $cells] standard cells, $groups groups of one for every $::env(SPARE_CELLS_PER_GROUP)"

# Cells far from every group, such as port buffers along the edges, get groups of their own: the
# farthest cell takes one until every cell is within 90% of SPARE_MAX_DISTANCE, which leaves the
# rest for legalization.
proc nearest_anchor {cell anchors} {
  lassign $cell x y
  set nearest ""
  foreach anchor $anchors {
    lassign $anchor ax ay
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
set reach [ord::microns_to_dbu [expr {0.9 * $::env(SPARE_MAX_DISTANCE)}]]
while {1} {
  set farthest ""
  set farthest_distance -1
  foreach cell $cells {
    set distance [nearest_anchor $cell $anchors]
    if {$distance > $farthest_distance} {
      set farthest $cell
      set farthest_distance $distance
    }
  }
  if {$farthest_distance <= $reach} {
    break
  }
  lappend anchors $farthest
}
puts "spares: [expr {[llength $anchors] - $groups}] more groups to reach every cell within $::env(SPARE_MAX_DISTANCE) um"

# Insertion
# Every input is tied low through the group's own tie cells, at most eight pins each. The
# flip-flop's clock, data, scan pins and reset are tied too, so it is held in reset with a still
# clock, and it stays off the scan chains.
set spares {}
set group 0
foreach anchor $anchors {
  lassign $anchor x y
  set tie_net ""
  set tie_loads $tie_fanout
  set ties 0
  set index 0
  foreach {master_name count} $group_cells {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_g${group}_$index]
      incr index
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$tie_loads >= $tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie$ties]
          set tie_net [odb::dbNet_create $block spare_g${group}_tie${ties}_net]
          [$tie findITerm L_LO] connect $tie_net
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          lappend spares $tie
          incr ties
          set tie_loads 0
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tie_loads
      }
    }
  }
  incr group
}
global_connect

# Legal places next to each anchor, with every other cell held where it stands
set held {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Spares stay put and untouched by every later repair, resize and buffer step.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
check_placement

# Report: every group with its place and cells, and the count by master
set channel [open $::env(RESULTS_DIR)/reports/3_spares.txt w]
puts $channel "# spare groups of $::env(DESIGN_NAME): group, centre x and y (um), cells"
set by_master {}
for {set group 0} {$group < [llength $anchors]} {incr group} {
  set members [lsearch -all -inline -glob [lmap inst $spares {$inst getName}] spare_g${group}_*]
  set sum_x 0.0
  set sum_y 0.0
  foreach name $members {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    dict incr by_master [[$inst getMaster] getName]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $channel [format "spare_g%d %.2f %.2f %d" $group [expr {$sum_x / [llength $members] / $dbu}] \
    [expr {$sum_y / [llength $members] / $dbu}] [llength $members]]
}
dict for {master count} $by_master {
  puts $channel "master $master $count"
}
puts $channel "total [llength $spares] spare cells, [llength $cells] other standard cells"
close $channel
puts "spares: [llength $spares] cells in [llength $anchors] groups"

write_db $::env(RESULTS_DIR)/3_spares.odb
write_def $::env(RESULTS_DIR)/3_spares.def
