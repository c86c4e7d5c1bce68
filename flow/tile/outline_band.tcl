# Routing obstructions along the outline, with gaps at the pins
#
# Chip-level wires run along the tile's edges, so the top's own signal wires
# keep off a band of OUTLINE_BAND um inside the outline. Each pin keeps a gap
# of its own span plus a little more along the edge, on its own layer alone,
# so that its stub runs straight out of the band before it changes layer and
# no other net can pass along the edge between the pins.

set band [ord::microns_to_dbu $::env(OUTLINE_BAND)]
set gap [ord::microns_to_dbu 0.6]
set divider [ord::microns_to_dbu 0.1]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_xl [$die xMin]
set die_yl [$die yMin]
set die_xh [$die xMax]
set die_yh [$die yMax]

# pin spans along each edge and layer
set spans [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set xl [$box xMin]
      set yl [$box yMin]
      set xh [$box xMax]
      set yh [$box yMax]
      if {$xl - $die_xl < $band} { dict lappend spans west,$layer_name [list $yl $yh] }
      if {$die_xh - $xh < $band} { dict lappend spans east,$layer_name [list $yl $yh] }
      if {$yl - $die_yl < $band} { dict lappend spans south,$layer_name [list $xl $xh] }
      if {$die_yh - $yh < $band} { dict lappend spans north,$layer_name [list $xl $xh] }
    }
  }
}

# a gap for each pin
# Pins 0.96 um apart on one layer would share a single gap, and the router's
# way out of an off-track pin then ran along the edge past its neighbours
# before it left the band. Where two gaps would meet, both stop at a divider
# halfway between the pins.
proc pin_gaps {spans gap divider} {
  set spans [lsort -integer -index 0 $spans]
  set last [expr {[llength $spans] - 1}]
  set gaps {}
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $spans $index] low high
    set from [expr {$low - $gap}]
    set to [expr {$high + $gap}]
    if {$index > 0} {
      set before [lindex $spans [expr {$index - 1}] 1]
      if {$from - ($before + $gap) < $divider} {
        set from [expr {($before + $low + $divider) / 2}]
      }
    }
    if {$index < $last} {
      set after [lindex $spans [expr {$index + 1}] 0]
      if {($after - $gap) - $to < $divider} {
        set to [expr {($high + $after - $divider) / 2}]
      }
    }
    lappend gaps [list $from $to]
  }
  return $gaps
}

# free stretches of an edge between the gaps
proc free_stretches {gaps low high} {
  set free {}
  set start $low
  foreach span $gaps {
    lassign $span from to
    if {$from > $start} {
      lappend free [list $start $from]
    }
    if {$to > $start} {
      set start $to
    }
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return $free
}

# Dividers get a spacing of 0. With the layer's 0.21 um the pins on
# either side would have no room for the router's off-track access, and the
# router still keeps the two stubs apart by the layer's rules.
proc obstruct {layer xl yl xh yh length} {
  set obstruction [odb::dbObstruction_create [ord::get_db_block] $layer $xl $yl $xh $yh]
  if {$length <= $::divider} {
    $obstruction setMinSpacing 0
    incr ::dividers
  }
  incr ::count
}

set count 0
set dividers 0
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  foreach edge {west east south north} {
    if {![dict exists $spans $edge,$layer_name]} {
      dict set spans $edge,$layer_name {}
    }
  }
  foreach stretch [free_stretches [pin_gaps [dict get $spans west,$layer_name] $gap $divider] $die_yl $die_yh] {
    lassign $stretch from to
    obstruct $layer $die_xl $from [expr {$die_xl + $band}] $to [expr {$to - $from}]
  }
  foreach stretch [free_stretches [pin_gaps [dict get $spans east,$layer_name] $gap $divider] $die_yl $die_yh] {
    lassign $stretch from to
    obstruct $layer [expr {$die_xh - $band}] $from $die_xh $to [expr {$to - $from}]
  }
  foreach stretch [free_stretches [pin_gaps [dict get $spans south,$layer_name] $gap $divider] $die_xl $die_xh] {
    lassign $stretch from to
    obstruct $layer $from $die_yl $to [expr {$die_yl + $band}] [expr {$to - $from}]
  }
  foreach stretch [free_stretches [pin_gaps [dict get $spans north,$layer_name] $gap $divider] $die_xl $die_xh] {
    lassign $stretch from to
    obstruct $layer $from [expr {$die_yh - $band}] $to $die_yh [expr {$to - $from}]
  }
}
puts "outline band: $count obstructions of $::env(OUTLINE_BAND) um on Metal1 to Metal5, $dividers of them dividers between pins"
