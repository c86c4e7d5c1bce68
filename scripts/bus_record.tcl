# Long buses of the routed top: route, layers, span, repeaters, stations and flat slack

set repo [file normalize [file join [file dirname [info script]] ..]]
set database [file normalize $::env(DATABASE)]
set flat_dir [file normalize $::env(FLAT_REPORTS)]
set record_file [file normalize $::env(RECORD)]
set table_file [file normalize $::env(TABLE)]
set wires_file [file normalize $::env(WIRES)]

proc fail {message} {
  puts "BUS RECORD FAIL: $message"
  exit 1
}

set grades [expr {[info exists ::env(GRADES)] ? $::env(GRADES) : ""}]
if {![llength $grades]} {
  fail "GRADES names no speed grade"
}

# Bus groups: name, instance, direction, pins and the register at the far end
set groups {}
foreach index {0 1 2 3} {
  set instance u_part$index
  lappend groups [list smp_* P$index $instance in {smp_valid smp_data*} {u_framer.smp_*}]
  lappend groups [list trl_* P$index $instance in {trl_valid trl_index* trl_drift* trl_offset*} {u_tables.trl_*}]
  lappend groups [list psum_* P$index $instance out {psum_valid psum_data*} {u_adder.partial_*}]
}
lappend groups [list so_* top "" port {so_valid so_trial* so_sum*} {u_adder.so_*}]

# The row of a group in the flat timing reports
proc flat_label {bus instance} {
  if {$bus eq "so_*"} {
    return "search output so_*"
  }
  return "[dict get {smp_* "sample bus" trl_* "trial bus" psum_* "partial sums"} $bus] $instance/$bus"
}

# Flat slack of every group at every grade, setup at the slow corner and hold at the fast one.
# The reports are read before the database, so that a missing or cut report stops the record at once.
proc flat_report {grade mode corner} {
  set file [file join $::flat_dir $grade.${mode}_$corner.txt]
  if {![file isfile $file]} {
    fail "no flat timing report $file"
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set title "Flat timing of dedisp_tile, mode $mode, $corner corner, $grade grade"
  if {[lindex $lines 0] ne $title} {
    fail "$file begins '[lindex $lines 0]', not '$title'"
  }
  if {![string match "FLAT TIMING *" [lindex $lines end]]} {
    fail "$file ends without its verdict"
  }
  return [list $file $lines]
}

proc flat_slack {report label kind} {
  lassign $report file lines
  foreach line $lines {
    if {[string first $label $line] == 0} {
      set value [lindex [string range $line [string length $label] end] [expr {$kind eq "hold"}]]
      if {![string is double -strict $value]} {
        fail "no $kind slack for '$label' in $file"
      }
      return $value
    }
  }
  fail "no line '$label' in $file"
}

set slacks [dict create]
foreach grade $grades {
  foreach mode {func shift} {
    set slow [flat_report $grade $mode slow]
    set fast [flat_report $grade $mode fast]
    foreach group $groups {
      lassign $group bus level instance
      set label [flat_label $bus $instance]
      dict lappend slacks $label [flat_slack $slow $label setup] [flat_slack $fast $label hold]
    }
  }
}

if {![file isfile $database]} {
  fail "no database $database"
}
set_thread_count $::env(THREADS)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Newest commit when the database was written (its layout may hold later, uncommitted edits)
set written [file mtime $database]
set commit [exec git -C $repo log -1 --format=%h --before=@$written]
set written_text [clock format $written -format "%Y-%m-%d %H:%M UTC" -timezone :UTC]

# Cells by role
proc role {inst} {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    sg13g2_buf_* - sg13g2_inv_* { return repeater }
    sg13g2_dlygate* { return delay }
    sg13g2_sdf* - sg13g2_df* { return register }
    sg13g2_antenna* { return antenna }
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return logic
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      return $iterm
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc data_pin {inst} {
  foreach name {D A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return [signal_pin $inst in]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Wire length by layer and the wire's extent, from the routed segments
proc decode {net tag} {
  global wires
  set lengths [dict create]
  set box {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $box]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length > 0} {
          set layer [[$decoder getLayer] getName]
          dict incr lengths $layer $length
          lappend box [list $x0 $y0] [list $x1 $y1]
          puts $wires "$tag $layer $x0 $y0 $x1 $y1"
        }
      }
      set previous $point
    }
  }
  return [list $lengths $box]
}

# One bit of an input bus: back from the partition pin through repeaters to
# the launch register, and on past any register that is not the bus's own
# launch register (a station)
proc trace_in {pin launch_pattern} {
  set nets [list [$pin getNet]]
  set repeaters 0
  set delays 0
  set stations 0
  set net [$pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $nets $repeaters $delays $stations "" {}]
    }
    set inst [$driver getInst]
    set kind [role $inst]
    if {$kind eq "repeater"} {
      incr repeaters
    } elseif {$kind eq "delay"} {
      incr delays
    } elseif {$kind eq "register" && ![string match $launch_pattern [$inst getName]]} {
      incr stations
    } else {
      return [list $nets $repeaters $delays $stations [$inst getName] [xy $driver]]
    }
    set net [[data_pin $inst] getNet]
    lappend nets $net
  }
}

# One bit of an output bus: forward from the partition pin to the capture
# register, the same way
proc trace_out {pin capture_pattern} {
  set nets {}
  set repeaters 0
  set delays 0
  set stations 0
  set net [$pin getNet]
  while {1} {
    lappend nets $net
    set next ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set kind [role $inst]
      if {$kind eq "antenna"} {
        continue
      }
      if {$kind eq "register" && [string match $capture_pattern [$inst getName]]} {
        return [list $nets $repeaters $delays $stations [$inst getName] [xy $load]]
      }
      if {$kind in {repeater delay register}} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return [list $nets $repeaters $delays $stations "" {}]
    }
    switch [role $next] {
      repeater { incr repeaters }
      delay { incr delays }
      register { incr stations }
    }
    set net [[signal_pin $next out] getNet]
  }
}

proc short_layer {name} {
  return [string map {TopMetal TM Metal M} $name]
}

proc range_text {values {format %d}} {
  set values [lsort -real $values]
  set low [format $format [lindex $values 0]]
  set high [format $format [lindex $values end]]
  return [expr {$low eq $high ? $low : "$low-$high"}]
}

set wires [open $wires_file w]
set rows {}
set details {}
foreach group $groups {
  lassign $group bus level instance direction patterns far_pattern
  set bits {}
  if {$direction eq "port"} {
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend bits $bterm
        }
      }
    }
  } else {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      fail "no instance $instance"
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      foreach pattern $patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend bits $iterm
        }
      }
    }
  }
  if {![llength $bits]} {
    fail "no pins of $bus at $level"
  }

  set layers [dict create]
  set extent {}
  set counts {}
  set delays {}
  set station_counts {}
  set spans {}
  set units {}
  set sides {}
  set pin_points {}
  foreach bit $bits {
    if {$direction eq "port"} {
      set net [$bit getNet]
      set driver [driver_of $net]
      set nets [list $net]
      set repeaters 0
      set delay_count 0
      set stations 0
      while {$driver ne "NULL" && [role [$driver getInst]] in {repeater delay}} {
        if {[role [$driver getInst]] eq "repeater"} {
          incr repeaters
        } else {
          incr delay_count
        }
        set net [[data_pin [$driver getInst]] getNet]
        lappend nets $net
        set driver [driver_of $net]
      }
      set far [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
      set far_xy [expr {$driver eq "NULL" ? {} : [xy $driver]}]
      set box [$bit getBBox]
      set pin_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set trace [list $nets $repeaters $delay_count $stations $far $far_xy]
    } else {
      set pin_xy [xy $bit]
      if {$direction eq "in"} {
        set trace [trace_in $bit $far_pattern]
      } else {
        set trace [trace_out $bit $far_pattern]
      }
    }
    lassign $trace nets repeaters delay_count stations far far_xy
    if {$far eq ""} {
      fail "$bus at $level: no register at the far end of [[lindex $nets 0] getName]"
    }
    lappend counts $repeaters
    lappend delays $delay_count
    lappend station_counts $stations
    lappend units [lindex [split $far .] 0]
    lassign $pin_xy px py
    lassign $far_xy fx fy
    lappend spans [expr {(abs($px - $fx) + abs($py - $fy)) / double($dbu) / 1000.0}]
    lappend pin_points $pin_xy
    if {$direction ne "port"} {
      set west [expr {abs($px - [$outline xMin])}]
      set east [expr {abs($px - [$outline xMax])}]
      lappend sides [expr {$west < $east ? "west" : "east"}]
    }
    foreach net $nets {
      lassign [decode $net "$bus $level"] lengths box
      dict for {layer length} $lengths {
        dict incr layers $layer $length
      }
      lappend extent {*}$box
    }
  }

  # Extent of the bus wires, in um
  set xs [lmap point $extent {lindex $point 0}]
  set ys [lmap point $extent {lindex $point 1}]
  if {![llength $xs]} {
    fail "$bus at $level has no routed wire"
  }
  set region [format "x %.0f-%.0f, y %.0f-%.0f" {*}[lmap value [list [tcl::mathfunc::min {*}$xs] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] {expr {$value / double($dbu)}}]]
  set total [tcl::mathop::+ {*}[dict values $layers]]
  set shares {}
  foreach layer [lsort [dict keys $layers]] {
    set share [expr {round(100.0 * [dict get $layers $layer] / $total)}]
    if {$share > 0} {
      lappend shares "[short_layer $layer] $share"
    }
  }
  set wire_mm [expr {$total / double($dbu) / 1000.0 / [llength $bits]}]

  set unit [lsort -unique $units]
  set pin_ys [lmap point $pin_points {expr {[lindex $point 1] / double($dbu)}}]
  set pin_range [format "%.0f-%.0f" [tcl::mathfunc::min {*}$pin_ys] [tcl::mathfunc::max {*}$pin_ys]]
  if {$direction eq "port"} {
    set route "$unit to the east pins"
  } elseif {$direction eq "in"} {
    set route "$unit to $level [join [lsort -unique $sides] /] edge"
  } else {
    set route "$level [join [lsort -unique $sides] /] edge to $unit"
  }

  set slack [dict get $slacks [flat_label $bus $instance]]
  lappend rows [list $bus $level [llength $bits] $route $pin_range [join $shares ", "] [format %.2f $wire_mm] \
    [range_text $spans %.2f] [range_text $counts] [range_text $delays] [range_text $station_counts] {*}$slack]
  lappend details [list $bus $level $region]
}
close $wires

# Record
proc grade_name {grade} {
  return [regsub {mhz$} $grade { MHz}]
}
set text [list "Generated by scripts/bus_record.tcl (make bus-record)" \
  "Long buses of [file tail $database], written $written_text, newest commit then $commit" \
  "flat timing: [file tail $flat_dir]/{[join $grades ,]}.{func,shift}_{slow,fast}.txt" \
  "slack in ns, setup (su) at the slow corner and hold (ho) at the fast corner" ""]
set format "%-7s %-5s %4s  %-28s %-10s %-28s %6s %10s %9s %6s %8s"
set grade_line [format $format {*}[lrepeat 11 ""]]
foreach grade $grades {
  append format [string repeat " %8s" 4]
  append grade_line [format " %-35s" [grade_name $grade]]
}
lappend text [string trimright $grade_line]
lappend text [format $format bus level bits route "pins y um" "layers (% of wire)" "mm/bit" "span mm" repeaters \
  "hold" stations {*}[lrepeat [llength $grades] "func su" "func ho" "shift su" "shift ho"]]
foreach row $rows {
  lappend text [format $format {*}$row]
}
lappend text "" "Wire extent (um):"
foreach detail $details {
  lappend text [format "%-7s %-5s %s" {*}$detail]
}
set handle [open $record_file w]
puts $handle [join $text \n]
close $handle
puts [join $text \n]

# Tables for the document, with an optional header row of {title columns} spans
proc rst_table {headers rows {spans {}}} {
  set widths [lmap header $headers {string length $header}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set first 0
  foreach span $spans {
    lassign $span title count
    set last [expr {$first + $count - 1}]
    set room [expr {[tcl::mathop::+ {*}[lrange $widths $first $last]] + $count - 1}]
    if {[string length $title] > $room} {
      lset widths $last [expr {[lindex $widths $last] + [string length $title] - $room}]
    }
    incr first $count
  }

  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  if {[llength $spans]} {
    set titles {}
    set underlines {}
    set first 0
    foreach span $spans {
      lassign $span title count
      set last [expr {$first + $count - 1}]
      set room [expr {[tcl::mathop::+ {*}[lrange $widths $first $last]] + $count - 1}]
      lappend titles [format "%-*s" $room $title]
      lappend underlines [string repeat - $room]
      incr first $count
    }
    lappend lines [string trimright [join $titles " "]] [join $underlines " "]
  }
  foreach row [concat [list $headers] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] " "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set route_rows {}
set timing_rows {}
foreach row $rows {
  lassign $row bus level bits route pin_range shares wire_mm spans counts delays stations
  lappend route_rows [list "``$bus``" $level $bits $route $pin_range $shares $wire_mm $spans $counts $delays $stations]
  lappend timing_rows [list "``$bus``" $level {*}[lmap value [lrange $row 11 end] {format "%+.3f" $value}]]
}
# A simple table's row with a blank first cell would continue the row above it.
set timing_spans [list {grade 2}]
foreach grade $grades {
  lappend timing_spans [list [grade_name $grade] 4]
}
set handle [open $table_file w]
puts $handle ".. Generated by scripts/bus_record.tcl (make bus-record) from [file tail $database], newest commit then $commit"
puts $handle ""
puts $handle [rst_table {bus level bits route "pins, y (um)" "layers (% of wire)" "mm a bit" "span (mm)" repeaters \
  "hold cells" stations} $route_rows]
puts $handle ""
puts $handle [rst_table [list bus level {*}[lrepeat [llength $grades] "func setup" "func hold" "shift setup" "shift hold"]] \
  $timing_rows $timing_spans]
close $handle
puts "BUS RECORD: [llength $rows] groups at [llength $grades] grades, record $record_file"
