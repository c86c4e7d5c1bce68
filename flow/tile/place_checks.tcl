# Placement rules of the top level

set block [ord::get_db_block]

# No cell in the partition column, where the channels and the margins
# north and south of the stack are.
set column_x0 1e9
set column_x1 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dedisp_part"} {
    set box [$inst getBBox]
    set column_x0 [expr {min($column_x0, [ord::dbu_to_microns [$box xMin]])}]
    set column_x1 [expr {max($column_x1, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set misplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x < $column_x0 || $x > $column_x1} {
    continue
  }
  incr misplaced
  puts "cell in the partition column: [$inst getName] [$master getName]"
}
puts "cells in the partition column: $misplaced"
if {$misplaced > 0} {
  error "$misplaced cells lie in the partition column"
}

# utilization of the top's own rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "top-level cells: %.0f um2 in %.0f um2 of rows, %.1f %%" $cell_area $row_area \
  [expr {100.0 * $cell_area / $row_area}]]

# The search output flops must sit within 100 um of their pins, because
# so_* leaves with only 2.5 ns of the cycle.
set worst 0.0
set worst_port ""
foreach port [get_ports -filter "direction == output" so_*] {
  set pin_box [[sta::sta_to_db_port $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach flop [get_fanin -to $port -startpoints_only -only_cells] {
    set box [[sta::sta_to_db_inst $flop] getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
      + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
    if {$distance > $worst} {
      set worst $distance
      set worst_port "[get_full_name $port] from [get_full_name $flop]"
    }
  }
}
puts [format "search output: farthest register %.1f um from its pin (%s)" $worst $worst_port]
if {$worst > 100.0} {
  error "search output registers lie beyond 100 um of their pins"
}

# Reset tree into the partitions: arrival and slew at each rst_n pin, from
# the port in shift mode and from the synchronizer in functional use
set reset_lines {}
set reset_pins [get_pins -of_objects [get_cells -filter "ref_name == dedisp_part"] -filter "name == rst_n"]
dict for {scene corner} $::scene_corners {
  set arrivals {}
  set slews {}
  foreach pin $reset_pins {
    set path [lindex [find_timing_paths -path_delay max -scenes $scene -to $pin] 0]
    if {$path eq ""} {
      error "reset tree: no timed path to [get_full_name $pin] in scene $scene"
    }
    lappend arrivals [get_property $path arrival]
    lappend slews [get_property $pin slew_max_rise]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  lappend reset_lines [format "%-12s arrival %s spread %.3f ns, slew up to %.3f ns" $scene \
    [join [lmap value $arrivals {format %.3f $value}] " "] $spread [tcl::mathfunc::max {*}$slews]]
}
foreach line $reset_lines {
  puts "reset tree: $line"
}
