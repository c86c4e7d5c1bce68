# Routing obstructions along the outline, with gaps at the pins
#
# Chip-level wires run along the tile's edges, so the top's own signal wires
# keep off a band of OUTLINE_BAND um inside the outline. Each pin keeps a gap
# of its own span plus a little more along the edge, on its own layer alone,
# so that its stub runs straight out of the band before it changes layer and
# no other net can pass along the edge between the pins.

set band [ord::microns_to_dbu $::env(OUTLINE_BAND)]
set gap [ord::microns_to_dbu 0.6]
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
      if {$xl - $die_xl < $band} { dict lappend spans west,$layer_name [list [expr {$yl - $gap}] [expr {$yh + $gap}]] }
      if {$die_xh - $xh < $band} { dict lappend spans east,$layer_name [list [expr {$yl - $gap}] [expr {$yh + $gap}]] }
      if {$yl - $die_yl < $band} { dict lappend spans south,$layer_name [list [expr {$xl - $gap}] [expr {$xh + $gap}]] }
      if {$die_yh - $yh < $band} { dict lappend spans north,$layer_name [list [expr {$xl - $gap}] [expr {$xh + $gap}]] }
    }
  }
}

# free stretches of an edge between the merged pin spans
proc free_stretches {spans low high} {
  set free {}
  set start $low
  foreach span [lsort -integer -index 0 $spans] {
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

set count 0
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  foreach edge {west east south north} {
    if {![dict exists $spans $edge,$layer_name]} {
      dict set spans $edge,$layer_name {}
    }
  }
  foreach stretch [free_stretches [dict get $spans west,$layer_name] $die_yl $die_yh] {
    lassign $stretch from to
    odb::dbObstruction_create $block $layer $die_xl $from [expr {$die_xl + $band}] $to
    incr count
  }
  foreach stretch [free_stretches [dict get $spans east,$layer_name] $die_yl $die_yh] {
    lassign $stretch from to
    odb::dbObstruction_create $block $layer [expr {$die_xh - $band}] $from $die_xh $to
    incr count
  }
  foreach stretch [free_stretches [dict get $spans south,$layer_name] $die_xl $die_xh] {
    lassign $stretch from to
    odb::dbObstruction_create $block $layer $from $die_yl $to [expr {$die_yl + $band}]
    incr count
  }
  foreach stretch [free_stretches [dict get $spans north,$layer_name] $die_xl $die_xh] {
    lassign $stretch from to
    odb::dbObstruction_create $block $layer $from [expr {$die_yh - $band}] $to $die_yh
    incr count
  }
}
puts "outline band: $count obstructions of $::env(OUTLINE_BAND) um on Metal1 to Metal5"
