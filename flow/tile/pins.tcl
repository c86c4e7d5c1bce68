# Pins: every pin where release 1.2.1 had it
#
# The tile is a drop-in for release 1.2.1, so each pin takes its name, layer
# and shape from that release's LEF (the stream on the west edge, the search
# output on the east edge between the table pairs, the rest on the south
# edge). A port that the list lacks stops the floorplan. On another outline
# the pins keep their edges: west and east pins keep their height against
# mid-height, and south pins east of the partition stack keep their distance
# from its east edge.

set pin_list [open $::env(RELEASE_PINS)]
set lines [split [read $pin_list] "\n"]
close $pin_list

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
foreach line $lines {
  if {[lindex $line 0] eq "macro"} {
    lassign [lrange $line 3 4] release_width release_height
  }
}
set shift_y [expr {round(($die_height - $release_height) / 2 / 0.42) * 0.42}]
set shift_x [expr {round(($stack_x1 - $::env(RELEASE_STACK_EAST)) / $site_width) * $site_width}]

set placed {}
foreach line $lines {
  if {[lindex $line 0] ne "pin"} {
    continue
  }
  lassign $line kind name direction use layer x0 y0 x1 y1
  if {$x0 == 0.0} {
    set y0 [expr {$y0 + $shift_y}]
    set y1 [expr {$y1 + $shift_y}]
  } elseif {abs($x1 - $release_width) < 1e-6} {
    set x0 [expr {$x0 + $die_width - $release_width}]
    set x1 $die_width
    set y0 [expr {$y0 + $shift_y}]
    set y1 [expr {$y1 + $shift_y}]
  } elseif {$x0 > $::env(RELEASE_STACK_EAST)} {
    set x0 [expr {$x0 + $shift_x}]
    set x1 [expr {$x1 + $shift_x}]
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend placed $name
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place in $::env(RELEASE_PINS)"
  }
}
puts [format "pins: %d placed from release 1.2.1's, shifted %.2f um up and %.2f um east of the stack" \
  [llength $placed] $shift_y $shift_x]
