# Stand-alone SDC of one level, mode and corner, and the worst slacks it gives

set ::stage_input $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set corner [lindex $::env(CORNERS) 0]
set spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef

# The committed SDC measures the tree through the sign-off tool's procedures, so it is read behind the
# corner's parasitics, as sign-off reads it, one corner a session. The procedure picks the register
# nearest the mean arrival at the corners that are loaded, which is why every corner gets its own
# file. write_sdc then gives the same constraints with the procedures' choices written out.
if {$::env(SDC_OUT) ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_IN)
  read_spef $spef
  write_sdc -digits 6 $::env(SDC_OUT)
} else {
  read_sdc $::env(SDC_IN)
  read_spef $spef
}

# Worst slacks, over all paths and over the port paths
proc worst {delay args} {
  set slack ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -sort_by_slack -group_path_count 1] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.4f $slack]
}

set lines [list "$::env(DESIGN_NAME) $::env(MODE) $corner $::env(SPEED_GRADE) [file tail $::env(SDC_IN)]"]
foreach {check delay} {setup max hold min} {
  lappend lines "$check all [worst $delay]"
  lappend lines "$check inputs [worst $delay -from [all_inputs -no_clocks]]"
  lappend lines "$check outputs [worst $delay -to [all_outputs]]"
}
set handle [open $::env(SLACKS) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
