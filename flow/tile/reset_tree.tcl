# Reset tree into the partitions
#
# The core reset leaves the test-mode bypass mux of the reset unit for the rst_n pins on the
# partitions' west edges and for the top's own registers. The partitions get a tree of their own.
# The mux and its synchronizer stand at the east mouth of the channel nearest the middle of the
# stack, a buffer there drives the channel to the west strip, and the west strip splits twice with
# equal wires, so that the four pins see the same arrival. The top's registers hang on a second
# buffer beside the mux, which repair buffers as usual. The tree's cells stay where they are put and
# repair leaves its nets alone.

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Partitions by height, with their reset pins
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dedisp_part"} {
    lappend parts [list $inst [lindex [pin_xy [$inst findITerm rst_n]] 1]]
  }
}
set parts [lsort -integer -index 1 $parts]
if {[llength $parts] != 4} {
  error "reset_tree: [llength $parts] partitions, not 4"
}
set reset_pins [lmap entry $parts {[lindex $entry 0] findITerm rst_n}]

# The bypass mux drives every partition's pin, directly or through buffers.
set old_buffers {}
proc buffered_driver {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend ::old_buffers [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}
set mux_output [buffered_driver [[lindex $reset_pins 0] getNet]]
foreach pin $reset_pins {
  if {[buffered_driver [$pin getNet]] ne $mux_output} {
    error "reset_tree: [[$pin getInst] getName]/rst_n has another driver than [[lindex $reset_pins 0] getInst] getName]/rst_n"
  }
}
set core_net [$mux_output getNet]
set mux [$mux_output getInst]
if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
  error "reset_tree: the partitions' reset comes from [[$mux getMaster] getName], not the bypass mux"
}
set synchronizer [lmap cell [get_cells u_reset.u_core.stage*] {sta::sta_to_db_inst $cell}]
if {[llength $synchronizer] != 2} {
  error "reset_tree: [llength $synchronizer] registers in the core reset synchronizer, not 2"
}

# Floorplan figures
set column_x0 1e12
set column_x1 -1e12
set boxes {}
foreach entry $parts {
  set box [[lindex $entry 0] getBBox]
  set column_x0 [expr {min($column_x0, [$box xMin])}]
  set column_x1 [expr {max($column_x1, [$box xMax])}]
  lappend boxes [list [$box yMin] [$box yMax]]
}
set core [$block getCoreArea]
set pin_y [lmap entry $parts {lindex $entry 1}]
set root_y [expr {([tcl::mathop::+ {*}$pin_y]) / 4}]
set lower_y [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}]
set upper_y [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2}]
set channel_y ""
for {set index 1} {$index < 4} {incr index} {
  set middle [expr {([lindex $boxes [expr {$index - 1}] 1] + [lindex $boxes $index 0]) / 2}]
  if {$channel_y eq "" || abs($middle - $root_y) < abs($channel_y - $root_y)} {
    set channel_y $middle
  }
}
set west_x [expr {([$core xMin] + $column_x0) / 2}]
set east_x [expr {$column_x1 + [ord::microns_to_dbu 12.0]}]

# The reset unit's cells at the channel mouth
set offset [ord::microns_to_dbu 6.0]
$mux setLocation [expr {$east_x + $offset}] $channel_y
$mux setPlacementStatus PLACED
foreach flop $synchronizer step {3 5} {
  $flop setLocation [expr {$east_x + $step * $offset}] $channel_y
  $flop setPlacementStatus PLACED
}

# The top's registers move to a buffer of their own.
set top_net [odb::dbNet_create $block core_reset_top]
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni [lmap pin $reset_pins {$pin getInst}]} {
    $iterm disconnect
    $iterm connect $top_net
  }
}
set top_buffer [add_buffer core_reset_top_buffer sg13g2_buf_16 [expr {$east_x + 2 * $offset}] \
  [expr {$channel_y + [ord::microns_to_dbu 8.0]}] $core_net $top_net]

# The partitions' tree: channel, west node, and one split for each pair of partitions
set trunk [odb::dbNet_create $block core_reset_trunk]
set split [odb::dbNet_create $block core_reset_split]
set lower [odb::dbNet_create $block core_reset_lower]
set upper [odb::dbNet_create $block core_reset_upper]
foreach pin $reset_pins {
  $pin disconnect
}
[lindex $reset_pins 0] connect $lower
[lindex $reset_pins 1] connect $lower
[lindex $reset_pins 2] connect $upper
[lindex $reset_pins 3] connect $upper
set tree [list \
  [add_buffer core_reset_root sg13g2_buf_16 $east_x $channel_y $core_net $trunk] \
  [add_buffer core_reset_west sg13g2_buf_16 $west_x $root_y $trunk $split] \
  [add_buffer core_reset_lower_buffer sg13g2_buf_8 $west_x $lower_y $split $lower] \
  [add_buffer core_reset_upper_buffer sg13g2_buf_8 $west_x $upper_y $split $upper]]
# Buffers that fed only the partitions now feed nothing.
set removed 0
foreach buffer [lsort -unique $old_buffers] {
  set output [[$buffer findITerm X] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "reset tree: $removed buffers of the old reset net removed"
foreach net [list $core_net $trunk $split $lower $upper] {
  puts [format "reset tree: %s with %d pins" [$net getName] [llength [$net getITerms]]]
}
puts [format "reset tree: root at %.1f um, channel at %.1f um, splits at %.1f and %.1f um" \
  [ord::dbu_to_microns $root_y] [ord::dbu_to_microns $channel_y] [ord::dbu_to_microns $lower_y] \
  [ord::dbu_to_microns $upper_y]]

# Legal places, then the tree stands still
detailed_placement
foreach inst [concat $tree [list $mux $top_buffer] $synchronizer] {
  $inst setPlacementStatus FIRM
}
foreach net [list $core_net $trunk $split $lower $upper] {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $tree {
  set_dont_touch [get_cells [$inst getName]]
}
set ::reset_tree_cells [lmap inst $tree {$inst getName}]
