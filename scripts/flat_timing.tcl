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
set summary "$design $mode $corner"

proc fail {message} {
  puts "FLAT TIMING FAIL: $::summary: $message"
  exit 1
}

set_thread_count $::env(THREADS)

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
set inputs [list $part_netlist $part_spef]
if {$flat} {
  lappend inputs $tile_netlist $tile_spef
}
foreach file $inputs {
  if {$file eq "" || ![file isfile $file]} {
    fail "missing file '$file'"
  }
}
if {$corner ni {slow fast} || $mode ni {func shift}} {
  fail "CORNER must be slow or fast and MODE func or shift"
}

# Liberty of the corner, and the kit's LEF for linking
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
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
cd $repo
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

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

# Path groups: inside each level, and the long buses between them
set rows {}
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

# Report
set parasitics [expr {$flat ? "partition [file tail $part_spef] at $partitions, top [file tail $tile_spef]" : [file tail $part_spef]}]
set text [list \
  "Flat timing of $design, mode $mode, $corner corner" \
  "netlists: [join [concat $part_netlist $tile_netlist] {, }]" \
  "parasitics: $parasitics" \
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
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
}
if {$worst_setup ne ""} {
  set worst_setup [format %.3f $worst_setup]
}
if {$worst_hold ne ""} {
  set worst_hold [format %.3f $worst_hold]
}
lappend text "" [format "%-6s %-28s %6s %12s %12s %9s %9s" "clock" "clock pins" "count" "earliest ns" "latest ns" "mean ns" "skew ns"]
foreach row $clock_rows {
  lassign $row clock_name group count early late mean skew
  lappend text [format "%-6s %-28s %6d %12.3f %12.3f %9.3f %9.3f" $clock_name $group $count $early $late $mean $skew]
}
lappend text "" "Earliest is the early arrival, latest the late arrival, mean the average of both, and skew the spread of late arrivals (no CRPR)."
if {$flat} {
  lappend text "The top's port budgets refer to the mean arrival at every register that the SDC sees, which in a flat run" \
    "includes the partitions' registers, so the figures of the top's ports (so_* among them) differ from the top's own sign-off."
}

# Setup is judged at the slow corner and hold at both.
set verdict PASS
set reasons {}
if {$worst_setup eq "" || $worst_hold eq ""} {
  set verdict FAIL
  lappend reasons "no timed path"
} else {
  if {$corner eq "slow" && $worst_setup < 0} {
    set verdict FAIL
    lappend reasons "setup misses"
  }
  if {$worst_hold < 0} {
    set verdict FAIL
    lappend reasons "hold misses"
  }
}
set line "FLAT TIMING $verdict: $summary, worst setup $worst_setup ns, hold $worst_hold ns"
if {[llength $reasons]} {
  append line " ([join $reasons {, }])"
}
lappend text "" $line
set handle [open $report_file w]
puts $handle [join $text \n]
close $handle
puts [join [lrange $text 4 end] \n]
if {$verdict ne "PASS"} {
  exit 1
}
