# Pins: stream west, search output east, the rest south

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^($pattern)\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set middle [expr {($core_y0 + $core_y1) / 2}]

# stream at mid-height, search output between the table pairs
set_io_pin_constraint -pin_names [ports {ch_.*}] \
  -region left:[expr {$middle - 60}]-[expr {$middle + 60}]

set_io_pin_constraint -pin_names [ports {so_.*}] \
  -region right:[expr {[lindex $middle_gap 0] + 6}]-[expr {[lindex $middle_gap 1] - 6}]

# Chains 0 to 15 enter and leave the partitions on their west edges, and
# the core clock and reset feed the partitions there too. Chain 18 holds
# the register port's flops at the south end of the east region.
set_io_pin_constraint -pin_names [ports {clk|rst_n|scan_en|test_mode|scan_(in|out)\[([0-9]|1[0-7])\]}] \
  -region bottom:[expr {$core_x0 + 5}]-[expr {$part_x - 5}]

set_io_pin_constraint -pin_names [ports {hclk|hresetn|ahb_.*|scan_(in|out)\[18\]}] \
  -region bottom:[expr {$stack_x1 + 10}]-[expr {$table_x - 10}]

# The south edge between the stack and the tables is 85 um for about 100
# pins, so they take Metal4 as well as Metal2.
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
