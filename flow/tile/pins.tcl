# Pins: every pin where release 1.2.1 had it
#
# The tile is a drop-in for release 1.2.1, so each pin takes its name, layer
# and shape from that release's LEF (the stream on the west edge, the search
# output on the east edge between the table pairs, the rest on the south
# edge). A port that the list lacks stops the floorplan.

set pin_list [open $::env(RELEASE_PINS)]
set placed {}
foreach line [split [read $pin_list] "\n"] {
  if {[lindex $line 0] ne "pin"} {
    continue
  }
  lassign $line kind name direction use layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend placed $name
}
close $pin_list

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place in $::env(RELEASE_PINS)"
  }
}
puts "pins: [llength $placed] placed as in release 1.2.1"
