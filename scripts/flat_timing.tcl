# Flat timing of the tile through its partitions, one corner and one mode a session

set repo [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file [file normalize $::env(REPORT)]
set part_netlist $::env(PART_NETLIST)
set part_spef $::env(PART_SPEF)
set tile_netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : ""}]
set tile_spef [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : ""}]
# without a top netlist the partition is timed alone
set flat [expr {$tile_netlist ne ""}]
set design [expr {$flat ? "dedisp_tile" : "dedisp_part"}]
set partitions [expr {$flat ? {u_part0 u_part1 u_part2 u_part3} : {}}]
set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "no"}]
set summary "$design $mode $corner, $grade grade"

proc fail {message} {
  puts "FLAT TIMING FAIL: $::summary: $message"
  exit 1
}

set_thread_count $::env(THREADS)

# The tile's stand-alone SDC of the grade, mode and corner, or the partition's committed SDC.
# SDC may name several files, read in turn.
set grade_tag [expr {$grade eq "150mhz" ? "_150mhz" : ""}]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_files [lmap file $::env(SDC) {file normalize $file}]
} elseif {$flat} {
  set sdc_files [list [file join $repo build handoff $design$grade_tag.$mode.$corner.sdc]]
} else {
  set sdc_files [list [file join $repo constraints $design.$mode.sdc]]
}

# Parasitics of the corner: the flow writes each extraction once more for every corner, with
# the capacitance of maximum or minimum RC as sign-off reads them.
proc corner_spef {spef} {
  set scaled [file rootname $spef]_$::corner.spef
  if {![file isfile $scaled]} {
    fail "no parasitics of corner $::corner beside $spef"
  }
  return $scaled
}
set part_spef [corner_spef $part_spef]
if {$flat} {
  set tile_spef [corner_spef $tile_spef]
}

# Inputs
set inputs [concat [list $part_netlist $part_spef] $sdc_files]
if {$flat} {
  lappend inputs $tile_netlist $tile_spef
}
foreach file $inputs {
  if {$file eq "" || ![file isfile $file]} {
    fail "missing file '$file'"
  }
}
if {$corner ni {slow fast} || $mode ni {func shift} || $grade ni {127.5mhz 150mhz}} {
  fail "CORNER must be slow or fast, MODE func or shift and SPEED_GRADE 127.5mhz or 150mhz"
}

# Liberty of the corner, and the kit's LEF for linking
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# Netlists, the partitions as their own netlists
if {[catch {
  read_verilog $part_netlist
  if {$flat} {
    read_verilog $tile_netlist
  }
  link_design -hier $design
} message]} {
  fail "netlists not linked: $message"
}

# Parasitics, the partition's once for each instance
if {[catch {
  if {$flat} {
    foreach instance $partitions {
      read_spef -path $instance $part_spef
    }
    read_spef $tile_spef
  } else {
    read_spef $part_spef
  }
} message]} {
  fail "SPEF not read: $message"
}
# A driver whose net has no load, such as an unused input or SRAM output, has no parasitics in any SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no report of the parasitic annotation"
}
set unannotated {}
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
    }
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers lack parasitics (such as [lindex $unannotated 0]), so a SPEF was not read whole"
}

# Constraints of the mode, after the clock tree
# Over the flat netlist a budget measured in the session would average the partitions' registers
# too, so the tile's budgets must come written out against its own reference registers.
proc sdc_commands {text} {
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[regexp {(^|[^\\])(\\\\)*\\$} $line] || ![info complete $command]} {
      continue
    }
    lappend commands $command
    set command ""
  }
  if {[string trim $command] ne ""} {
    lappend commands $command
  }
  return $commands
}

# the leaf pins that stand for the pins of a pattern, or nothing where none is a module pin
proc inner_pins {pattern} {
  set found {}
  set module 0
  foreach pin [get_pins -quiet $pattern] {
    set name [get_full_name $pin]
    if {![get_property $pin is_hierarchical]} {
      lappend found $name
      continue
    }
    set module 1
    set direction [get_property $pin direction]
    set inner [lmap leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if {[get_property $leaf direction] ne $direction} continue
      get_full_name $leaf
    }]
    if {![llength $inner]} {
      fail "module pin $name meets no cell inside its partition"
    }
    lappend found {*}$inner
  }
  return [expr {$module ? $found : {}}]
}

# A partition pin is a module pin here and ends no path, so the timer would drop a constraint on
# it. Such a command is applied last, to the cells inside that the pin's net meets, because the
# timer cuts every path at a path-delay endpoint inside the design.
cd $repo
set ::clock_tree_built 1
set moved {}
set references [dict create]
set pins_pattern {\[get_pins (?:\{([^\}]*)\}|([^\s\[\]]+))\]}
set clock_pattern {-clock \[get_clocks \{?(\w+)\}?\]}
set index 0
foreach file $sdc_files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set kept {}
  foreach command [sdc_commands $text] {
    if {[regexp {^\s*(#|$)} $command]} {
      append kept $command
      continue
    }
    if {$flat && [regexp {^\s*(source|include)\M|\m(at_mean_arrival|mean_clock_arrival)\M} $command]} {
      fail "[file tail $file] measures its port budgets in the session or reads another file; give the tile's stand-alone SDC"
    }
    if {[regexp -- "$clock_pattern.*-reference_pin $pins_pattern" $command all clock braced bare]} {
      dict set references $clock $braced$bare 1
    }
    set map {}
    set module_pins {}
    foreach {all braced bare} [regexp -all -inline $pins_pattern $command] {
      set inner [inner_pins $braced$bare]
      if {[llength $inner]} {
        lappend map $all "\[get_pins [list $inner]\]"
        lappend module_pins $braced$bare
      }
    }
    if {[llength $module_pins]} {
      lappend moved [list $module_pins [string map $map $command]]
    } else {
      append kept $command
    }
  }
  set copy [file rootname $report_file].[incr index].sdc
  set handle [open $copy w]
  puts -nonewline $handle $kept
  close $handle
  if {[catch {read_sdc $copy} message]} {
    fail "[file tail $file] not read: $message"
  }
}

# the reference register of every port budget
set reference_rows {}
dict for {clock pins} $references {
  foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "reference pin $name of clock $clock is not in the netlist, so the SDC is of another layout"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend reference_rows [list $clock $name $early $late [expr {($early + $late) / 2.0}]]
  }
}
if {$flat && ![llength $reference_rows]} {
  fail "no port budget names a reference pin"
}

# Worst setup and hold of a group of paths
proc worst {label args} {
  set row [list $label]
  foreach delay {max min} {
    set ends [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1]
    set slack ""
    set path "no path"
    foreach end $ends {
      set value [get_property $end slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
        set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      }
    }
    lappend row $slack $path
  }
  return $row
}

# Registers by level
proc level_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return [expr {$::flat ? "top" : $::design}]
}

set level_registers [dict create top {}]
foreach instance $partitions {
  dict set level_registers $instance {}
}
if {!$flat} {
  set level_registers [dict create $design {}]
}
foreach cell [all_registers -cells] {
  dict lappend level_registers [level_of [get_full_name $cell]] $cell
}

# Every endpoint of both levels, for the verdict
set all_row [worst "every endpoint"]
foreach delay {max min} column {1 3} {
  set timer [worst_slack -$delay]
  set found [lindex $all_row $column]
  if {$found eq "" || abs($timer - $found) > 0.001} {
    fail "the path search found '$found' where the timer's worst $delay slack is $timer"
  }
}
with_output_to_variable untimed {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $untimed \n] {
  if {[regexp {^\s+(\S+)$} $line all name]} {
    lappend unconstrained $name
  }
}
set count [expr {[regexp {There are (\d+) unconstrained endpoints} $untimed all count] ? $count : 0}]
if {$count != [llength $unconstrained]} {
  fail "check_setup counts $count endpoints without a constraint but lists [llength $unconstrained]"
}
# An input port with no load counts as an endpoint of its own, untimed in every mode.
set unloaded {}
set untimed_pins {}
foreach name $unconstrained {
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    lappend unloaded $name
  } else {
    lappend untimed_pins $name
  }
}

# Path groups: ports, inside each level, and the long buses between them
set rows [list $all_row]
lappend rows [worst "input ports" -from [all_inputs -no_clocks]]
lappend rows [worst "output ports" -to [all_outputs]]
dict for {level cells} $level_registers {
  lappend rows [worst "inside $level" -from $cells -to $cells]
}
if {$flat} {
  foreach instance $partitions {
    lappend rows [worst "sample bus $instance/smp_*" -through [get_pins $instance/smp_*]]
    lappend rows [worst "trial bus $instance/trl_*" -through [get_pins $instance/trl_*]]
    lappend rows [worst "partial sums $instance/psum_*" -through [get_pins $instance/psum_*]]
  }
  lappend rows [worst "search output so_*" -to [get_ports {so_valid so_trial[*] so_sum[*]}]]
} else {
  lappend rows [worst "sample bus smp_*" -from [get_ports smp_*]]
  lappend rows [worst "trial bus trl_*" -from [get_ports trl_*]]
  lappend rows [worst "partial sums psum_*" -to [get_ports psum_*]]
}

# Clock arrival at the registers of each level and at the SRAM clock pins
set sram_pins [get_pins -hierarchical -filter "name == A_CLK" */A_CLK]
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
set clock_rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {$name in $sram_names} {
      continue
    }
    dict lappend groups "registers of [level_of $name]" $pin
    if {$flat} {
      dict lappend groups "registers of both levels" $pin
    }
  }
  foreach pin $sram_pins {
    if {$clock_name in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict lappend groups "SRAMs of [level_of [get_full_name $pin]]" $pin
    }
  }
  dict for {group pins} $groups {
    set early {}
    set late {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_min_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        lappend early $arrival
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $late]} {
      set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
      set late [lsort -real $late]
      lappend clock_rows [list $clock_name $group [llength $late] [tcl::mathfunc::min {*}$early] \
        [lindex $late end] $mean [expr {[lindex $late end] - [lindex $late 0]}]]
    }
  }
}

# Constraints on module pins, last
set moved_lines {}
foreach item $moved {
  lassign $item module_pins command
  if {[catch {uplevel #0 $command} message]} {
    fail "constraint on [lindex $module_pins 0] not moved inside: $message"
  }
  set inner [concat {*}[lmap name $module_pins {inner_pins $name}]]
  set shown [lsort -unique [lmap name $module_pins {regsub {^[^/]+/} $name {*/}}]]
  lappend rows [worst "module pins [join $shown { }]" -through [get_pins $inner]]
  lappend moved_lines "  [join $module_pins {, }] -> [join $inner {, }]"
}

# Report
set parasitics [expr {$flat ? "partition [file tail $part_spef] at $partitions, top [file tail $tile_spef]" : [file tail $part_spef]}]
set text [list \
  "Flat timing of $design, mode $mode, $corner corner, $grade grade" \
  "netlists: [join [concat $part_netlist $tile_netlist] {, }]" \
  "parasitics: $parasitics" \
  "constraints: [join $sdc_files {, }]" \
  "" \
  [format "%-34s %9s %9s  %s" "paths" "setup ns" "hold ns" "worst setup path / worst hold path"]]
set worst_setup ""
set worst_hold ""
foreach row $rows {
  lassign $row label setup setup_path hold hold_path
  set shown {}
  foreach slack [list $setup $hold] {
    if {$slack eq ""} {
      lappend shown -
    } else {
      lappend shown [format %.3f $slack]
    }
  }
  lappend text [format "%-34s %9s %9s  %s" $label {*}$shown $setup_path]
  lappend text [format "%-34s %9s %9s  %s" "" "" "" $hold_path]
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
    set worst_setup_path $setup_path
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
    set worst_hold_path $hold_path
  }
}
if {$worst_setup ne ""} {
  set worst_setup [format %.3f $worst_setup]
}
if {$worst_hold ne ""} {
  set worst_hold [format %.3f $worst_hold]
}
set shown [expr {[llength $unloaded] ? " ([join [lrange $unloaded 0 3] {, }][expr {[llength $unloaded] > 4 ? ", ..." : ""}])" : ""}]
lappend text "" "Endpoints without a constraint: [llength $untimed_pins], and [llength $unloaded] input ports without a load$shown."
if {[llength $moved]} {
  lappend text "Constraints on module pins, timed at the cells inside after the other paths:" {*}$moved_lines
}

lappend text "" [format "%-6s %-44s %12s %12s %9s" "clock" "reference pin of the port budgets" "earliest ns" "latest ns" "mean ns"]
foreach row $reference_rows {
  lappend text [format "%-6s %-44s %12.3f %12.3f %9.3f" {*}$row]
}
lappend text "" [format "%-6s %-28s %6s %12s %12s %9s %9s" "clock" "clock pins" "count" "earliest ns" "latest ns" "mean ns" "skew ns"]
foreach row $clock_rows {
  lassign $row clock_name group count early late mean skew
  lappend text [format "%-6s %-28s %6d %12.3f %12.3f %9.3f %9.3f" $clock_name $group $count $early $late $mean $skew]
}
lappend text "" "Earliest is the early arrival, latest the late arrival, mean the average of both, and skew the spread of late arrivals (no CRPR)."

# Setup and hold are judged over every endpoint, at both corners.
set verdict PASS
set reasons {}
if {$worst_setup eq "" || $worst_hold eq ""} {
  set verdict FAIL
  lappend reasons "no timed path"
} else {
  if {$worst_setup < 0} {
    set verdict FAIL
    lappend reasons "setup misses"
  }
  if {$worst_hold < 0} {
    set verdict FAIL
    lappend reasons "hold misses"
  }
}
if {[llength $untimed_pins]} {
  set verdict FAIL
  lappend reasons "[llength $untimed_pins] endpoints without a constraint, such as [lindex $untimed_pins 0]"
}
set line "FLAT TIMING $verdict: $summary, worst setup $worst_setup ns"
if {$worst_setup ne ""} {
  append line " ($worst_setup_path)"
}
append line ", hold $worst_hold ns"
if {$worst_hold ne ""} {
  append line " ($worst_hold_path)"
}
if {[llength $reasons]} {
  append line ", [join $reasons {, }]"
}
lappend text "" $line
set handle [open $report_file w]
puts $handle [join $text \n]
close $handle
puts [join [lrange $text 5 end] \n]
if {$verdict ne "PASS"} {
  exit 1
}
