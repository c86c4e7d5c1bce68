# Kit views, corners and wire values for every stage

set_thread_count $::env(NUM_CORES)

# Liberty of every corner, which the scenes below name
set corners $::env(CORNERS)
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}

# Layout views
if {[info exists ::stage_input] && [file extension $::stage_input] eq ".odb"} {
  read_db $::stage_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# Modes and scenes
# Sign-off times each mode at each corner in a session of its own, and port budgets count from the
# register nearest the mean clock arrival at that corner. Each scene therefore gets a mode of its
# own, MODE_CORNER, whose constraints are read with that scene's arrivals. The scenes of the first
# mode of SDC_MODES carry the corners' own names, and every other mode's are named MODE_CORNER.
# A scene takes its operating conditions from the last library that it names, and the partition's
# views carry them, so the cell library, first in each list, is named last.
if {![info exists ::env(SDC_MODES)]} {
  set ::env(SDC_MODES) [list func $::env(SDC_FILE)]
}
set ::main_mode [lindex $::env(SDC_MODES) 0]
set ::scene_corners {}
set ::scene_modes {}
foreach {mode file} $::env(SDC_MODES) {
  foreach corner $corners {
    set scene [expr {$mode eq $::main_mode ? $corner : "${mode}_$corner"}]
    set_mode ${mode}_$corner
    define_scene $scene -mode ${mode}_$corner -liberty [lreverse $::env([string toupper $corner]_LIB_FILES)]
    dict set ::scene_corners $scene $corner
    dict set ::scene_modes $scene [list $mode $file]
  }
}
set ::command_mode ${::main_mode}_[lindex $corners 0]
set_mode $::command_mode

# Wire values
# The platform's values are fitted to the kit's nominal extraction. Sign-off times the slow corner
# with the capacitance of maximum RC and the fast one with that of minimum RC, so every scene's
# estimate is scaled by its corner's factor from RC_CORNER_SCALE.
proc corner_scale {corner} {
  if {![dict exists $::env(RC_CORNER_SCALE) $corner]} {
    error "read_platform: no RC_CORNER_SCALE entry for corner $corner"
  }
  return [dict get $::env(RC_CORNER_SCALE) $corner]
}

set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $channel] \n]
close $channel
dict for {scene corner} $::scene_corners {
  set scale [corner_scale $corner]
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line all command arguments]} {
      continue
    }
    set index [lsearch -exact $arguments -capacitance]
    if {$index >= 0} {
      lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $scale}]
    }
    $command {*}$arguments -corner $scene
  }
}

# Via resistance of the kit's technology LEF, in the database for extraction and in the estimates
source $::env(FLOW_DIR)/common/cut_resistance.tcl
dict for {name ohms} [set_cut_resistance $::env(TECH_LEF)] {
  dict for {scene corner} $::scene_corners {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] -corner $scene
  }
}

# Extraction
# The router's own extractor reads about 2% more wire capacitance than OpenROAD's on the same
# layout and rules, net by net from 8% more to no difference, and sign-off extracts with OpenROAD.
# The layout therefore goes to OpenROAD as DEF, and the stage reads back its SPEF.
proc extract_spef {spef} {
  set def [file rootname $spef]_extract.def
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(EXTRACTOR) -no_init -no_splash \
    -threads $::env(NUM_CORES) -exit $::env(FLOW_DIR)/common/extract.tcl > [file rootname $spef]_extract.log 2>@1
  file delete $def
  read_extracted $spef
}

# Extracted wires for every scene: the file as written is nominal, and each corner reads it with
# its capacitance scaled.
proc read_extracted {spef} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text line unit name]} {
    error "read_extracted: no *C_UNIT in $spef"
  }
  set written {}
  dict for {scene corner} $::scene_corners {
    if {![dict exists $written $corner]} {
      set scaled [file rootname $spef]_$corner.spef
      set channel [open $scaled w]
      puts -nonewline $channel [regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT [expr {$unit * [corner_scale $corner]}] $name"]
      close $channel
      dict set written $corner $scaled
    }
    read_spef -corner $scene [dict get $written $corner]
  }
  if {[info exists ::constraints_read]} {
    read_constraints
  }
}

# Electrical repair of every net. The tool's hooks may widen it to nets that the modes hold
# constant, such as the scan enable, which need buffers all the same.
proc repair_design_all {} {
  repair_design
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Late arrival of the rising clock edge at a pin, derates included
proc late_arrival {pin {corner slow}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text all late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Insertion delay of a hardened block at one corner: the max_clock_tree_path table of its Liberty,
# at the slew of its clock pin
set insertion_tables {}
proc insertion_delay {master corner slew} {
  if {![dict exists $::insertion_tables $master $corner]} {
    foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
      set channel [open $lib_file]
      set text [read $channel]
      close $channel
      if {![regexp [format {cell\s*\(\s*"?%s"?\s*\)} $master] $text]} {
        continue
      }
      if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
            $text all template values]} {
        error "no max_clock_tree_path for $master in $lib_file"
      }
      regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text all index
      dict set ::insertion_tables $master $corner [list [split $index ,] [split $values ,]]
      break
    }
  }
  lassign [dict get $::insertion_tables $master $corner] index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc mean_arrival {cells corner} {
  set arrivals {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend arrivals [late_arrival $clock_pin $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Constraints of every scene
# Each scene's mode reads the level's own sign-off file. With several corners loaded, the port
# budgets' reference register is picked at that scene alone (constraints/port_reference.sdc). The
# one addition is the SRAMs' extra hold margin. Port budgets count from a register picked by its
# clock arrival, so a stage reads the constraints again whenever its wires change.
proc read_constraints {} {
  dict for {scene mode_file} $::scene_modes {
    lassign $mode_file mode file
    set_mode ${mode}_[dict get $::scene_corners $scene]
    if {[llength $::env(CORNERS)] > 1} {
      set ::port_reference_scene $scene
    }

    # The minimum delays are added beside the maximum ones, so a port keeps the delays of an earlier
    # reading unless they are taken off first.
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
    # Each clock's reference register is found once for the scene (constraints/port_reference.sdc).
    set ::port_reference_cache {}
    read_sdc $file
    sram_hold_margin
  }
  unset -nocomplain ::port_reference_scene ::port_reference_cache
  set_mode $::command_mode
  set ::constraints_read 1
}

# Behind the tree the kit's SRAMs get SRAM_HOLD_SLACK_MARGIN more hold margin than the flip-flops.
# A clock-pin uncertainty replaces the clock's own, so it is the clock's hold uncertainty plus the margin.
proc sram_hold_margin {} {
  set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || ![llength $sram_clocks] || [info exists ::signoff_view]} {
    return
  }
  unset_clock_uncertainty -hold $sram_clocks
  set address [lindex [get_pins -of_objects [get_cells -of_objects [lindex $sram_clocks 0]] -filter "name =~ A_ADDR*"] 0]
  with_output_to_variable text {report_checks -path_delay min -through $address}
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text all uncertainty]} {
    error "read_constraints: no hold check at [get_full_name $address]"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $::env(SRAM_HOLD_SLACK_MARGIN)}] $sram_clocks
}

# Worst setup and hold of every scene, with the failing endpoints, in one table
proc report_scenes {prefix} {
  set lines [list [format "%-12s %-6s %9s %9s %6s %9s %9s %6s" scene mode setup tns ends hold ths ends]]
  dict for {scene corner} $::scene_corners {
    set mode [lindex [dict get $::scene_modes $scene] 0]
    set line [format "%-12s %-6s" $scene $mode]
    foreach delay {max min} {
      set worst 1e9
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 100000 \
          -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      append line [format " %9.3f %9.3f %6d" $worst $total $failing]
    }
    lappend lines $line
  }
  set channel [open $::env(RESULTS_DIR)/reports/${prefix}_scenes.txt w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "scenes: $line"
  }
  set ::scenes_reported($prefix) 1
}
