# SRAM clock advance and the timing around each SRAM, one corner a session

set repo [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set corner $::env(CORNER)
set database [file normalize $::env(DATABASE)]
set spef [file normalize $::env(SPEF)]
set output [file normalize $::env(OUTPUT)]

proc fail {message} {
  puts "SRAM ADVANCE FAIL: $::level $::corner: $message"
  exit 1
}

if {$level ni {part tile} || $corner ni {slow typ fast}} {
  fail "LEVEL must be part or tile and CORNER slow, typ or fast"
}
if {![info exists ::env(SPEED_GRADE)]} {
  fail "SPEED_GRADE is not set"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Corner views
# The SPEF beside the given one carries the corner's capacitance, as the flow and sign-off read it
# (maximum RC at slow, minimum at fast).
set design [dict get {part dedisp_part tile dedisp_tile} $level]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_master [dict get {part RM_IHPSG13_1P_512x32_c2_bm_bist tile RM_IHPSG13_1P_256x48_c2_bm_bist} $level]
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_$sram_corner.lib]
if {$level eq "tile"} {
  lappend libraries [file join $repo build part dedisp_part_$corner.lib]
}
set corner_spef [file rootname $spef]_$corner.spef
foreach file [concat $libraries [list $database $corner_spef]] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $database
if {[catch {read_spef $corner_spef} message]} {
  fail "SPEF not read: $message"
}

# Functional constraints after the clock tree
cd $repo
set ::clock_tree_built 1
if {[catch {read_sdc [file join $repo constraints $design.func.sdc]} message]} {
  fail "constraints not read: $message"
}

set srams [get_cells -quiet -filter "ref_name == $sram_master"]
if {![llength $srams]} {
  fail "no $sram_master in $database"
}

# Clock arrivals
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc mean_flop_arrival {cells} {
  set arrivals {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend arrivals [clock_arrival $pin]
    }
  }
  if {![llength $arrivals]} {
    return [list 0 ""]
  }
  return [list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths] 0]
}

proc slack_of {path} {
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

# Access time of the macro on its worst read path, without the late derate. The path's first point
# is the data pin, and its source clock arrives at the macro's clock pin.
proc access_time {path clock} {
  set first [lindex [get_property $path points] 0]
  if {![string match */A_DOUT* [get_full_name [get_property $first pin]]]} {
    fail "the read path [get_full_name [get_property $path endpoint]] starts at no data pin"
  }
  return [expr {([get_property $first arrival] - $clock) / 1.05}]
}

# Library setup of a path's end, from the timer's own report
proc library_setup {path} {
  with_output_to_variable text {
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] -digits 4
  }
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time} $text all setup]} {
    fail "no library setup time for [get_full_name [get_property $path endpoint]]"
  }
  return [expr {-$setup}]
}

# One line for each SRAM
set columns {sram clock clock_slew capture_flops capture_mean launch_flops launch_mean advance_read advance_write
  advance_all advance_worst access capture_setup read_setup input_setup sram_setup read_hold input_hold
  read_endpoint input_startpoint}
set lines [list "# $design, $corner corner ($cell_corner cells, $sram_corner SRAM), grade $::env(SPEED_GRADE)" \
  "# database $database, parasitics $corner_spef" "# times in ns; arrivals are late arrivals of the rising clock" \
  [join $columns \t]]
foreach sram [lsort -dictionary [lmap cell $srams {get_full_name $cell}]] {
  set clock_pin [get_pins $sram/A_CLK]
  set clock [clock_arrival $clock_pin]
  set data_pins [get_pins $sram/A_DOUT*]
  set input_pins [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != A_CLK"]
  set capture [get_fanout -from $data_pins -endpoints_only -only_cells -flat]
  set launch [get_fanin -to $input_pins -startpoints_only -only_cells -flat]
  lassign [mean_flop_arrival $capture] capture_count capture_mean
  lassign [mean_flop_arrival $launch] launch_count launch_mean
  lassign [mean_flop_arrival [concat $capture $launch]] all_count all_mean
  if {!$capture_count || !$launch_count} {
    fail "$sram has $capture_count capture and $launch_count launch flip-flops on clk"
  }

  set read_path [worst_path -from [get_cells $sram] -path_delay max]
  set input_path [worst_path -to [get_cells $sram] -path_delay max]
  set read_hold [slack_of [worst_path -from [get_cells $sram] -path_delay min]]
  set input_hold [slack_of [worst_path -to [get_cells $sram] -path_delay min]]
  if {$read_path eq "" || $input_path eq "" || $read_hold eq "" || $input_hold eq ""} {
    fail "$sram has an untimed read or input path"
  }
  set capture_cell [get_cells -of_objects [get_property $read_path endpoint]]
  set worst_capture [clock_arrival [get_pins -of_objects $capture_cell -filter "name == CLK"]]

  lappend lines [join [list $sram [format %.3f $clock] [format %.3f [get_property $clock_pin slew_max_rise]] \
    $capture_count [format %.3f $capture_mean] $launch_count [format %.3f $launch_mean] \
    [format %.3f [expr {$capture_mean - $clock}]] [format %.3f [expr {$launch_mean - $clock}]] \
    [format %.3f [expr {$all_mean - $clock}]] [format %.3f [expr {$worst_capture - $clock}]] \
    [format %.3f [access_time $read_path $clock]] [format %.3f [library_setup $read_path]] \
    [format %.3f [slack_of $read_path]] [format %.3f [slack_of $input_path]] \
    [format %.3f [library_setup $input_path]] \
    [format %.3f $read_hold] [format %.3f $input_hold] \
    [get_full_name [get_property $read_path endpoint]] [get_full_name [get_property $input_path startpoint]]] \t]
}

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
