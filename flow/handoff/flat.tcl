# Flat timing of the tile from the hand-off files alone, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set grade $::env(SPEED_GRADE)
set sdc $views/$::env(SDC_NAME)
set summary "dedisp_tile $mode $corner, $grade grade"
set partitions {u_part0 u_part1 u_part2 u_part3}

proc fail {message} {
  puts "HANDOFF FLAT FAIL: $::summary: $message"
  exit 1
}

set_thread_count $::env(THREADS)

set part_spef $views/dedisp_part_$corner.spef
set tile_spef $views/dedisp_tile_$corner.spef
set inputs [list $views/dedisp_part.v $views/dedisp_tile.v $part_spef $tile_spef $sdc]
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

# Kit views of the corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Netlists, the partitions by their own netlist
if {[catch {
  read_verilog $views/dedisp_part.v
  read_verilog $views/dedisp_tile.v
  link_design -hier dedisp_tile
} message]} {
  fail "netlists not linked: $message"
}

read_sdc $sdc

# Parasitics of the corner, the partition's once for each instance
# The reader skips a net or pin that the netlist lacks with a warning and goes on, so every warning
# fails the session.
proc read_parasitics {spef args} {
  set text ""
  if {[catch {tee -variable text -quiet [list read_spef {*}$args $spef]}]} {
    fail "[file tail $spef] not read: [string trim $text]"
  }
  puts -nonewline $text
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {[llength $warnings]} {
    fail "[file tail $spef]: [llength $warnings] warnings, such as: [lindex $warnings 0]"
  }
}
foreach instance $partitions {
  read_parasitics $part_spef -path $instance
}
read_parasitics $tile_spef

# A driver without parasitics counts only where its net has a load: unused inputs and SRAM
# outputs are in no SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no report of the parasitic annotation"
}
set unannotated {}
set unloaded {}
set kind none
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    set kind partial
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set kind none
  } elseif {[regexp {^ (\S+)$} $line all name]} {
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$driver eq "" || $pins > 1 || $kind eq "partial"} {
      lappend unannotated $name
    } else {
      lappend unloaded $name
    }
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers lack parasitics, such as [lindex $unannotated 0]"
}

# Worst paths
set rows {}
foreach {check delay} {setup max hold min} {
  set end ""
  foreach group [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    if {$end eq "" || [get_property $group slack] < [get_property $end slack]} {
      set end $group
    }
  }
  if {$end eq ""} {
    fail "no $check path"
  }
  lappend rows [list $check [get_property $end slack] \
    "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"]
}

set examples [expr {[llength $unloaded] ? " ([lindex $unloaded 0] to [lindex $unloaded end])" : ""}]
set text [list "Flat timing of dedisp_tile from the hand-off files, mode $mode, $corner corner, $grade grade" \
  "read: [join [lmap file $inputs {file tail $file}] {, }], the partition's SPEF at [join $partitions {, }]" \
  "parasitics: every loaded driver annotated, [llength $unloaded] without a load and without parasitics$examples" ""]
foreach row $rows {
  lappend text [format "%-6s %8.3f ns  %s" {*}$row]
}
lassign [lindex $rows 0] - setup
lassign [lindex $rows 1] - hold
lappend text "" [format "HANDOFF FLAT DONE: %s, %s and %s, worst setup %.3f ns, hold %.3f ns" $summary \
  [file tail $tile_spef] [file tail $part_spef] $setup $hold]
set handle [open $::env(REPORT) w]
puts $handle [join $text \n]
close $handle
puts [join $text \n]
