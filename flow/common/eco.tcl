# ECO on the routed database: macro clock trim and timing repair on extracted wires

set ::stage_input $::env(RESULTS_DIR)/5_route.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports
set block [ord::get_db_block]
source $::env(FLOW_DIR)/common/macro_clock.tcl

# Where every cell stands and what every net joins, to find the wires that an edit touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [$iterm getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

# Legal places for new cells, and new wires for every net whose pins changed or moved. The router
# keeps the old wires of such a net, so they are removed first.
proc route_edits {before} {
  detailed_placement
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [$iterm getName] {*}[[$iterm getInst] getLocation]
    }]]
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/5_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  return $rerouted
}

proc extract_wires {} {
  extract_spef $::env(RESULTS_DIR)/5_eco.spef
}

# Tree net at the root of a tap
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

read_extracted $::env(RESULTS_DIR)/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Macro clock trim
# A macro whose lead is off by more than 0.1 ns is tried on other taps, each routed and extracted.
# The SRAMs' window is wide, but a level's SRAMs are held to the same advance, so that none reads or
# writes with less hold margin than the others. The link kept is
# the one closest to its lead, counting against it any shift of the flip-flops next to all macros,
# so that no tap slows a whole subtree. SRAMs go first, and later rounds take up macros that a
# later trim moved. The guess that ranks the taps takes its delay for each buffer of a link from
# the link in place.
set macro_pins [lsort -index 2 -decreasing [lmap entry [macro_clock_pins] {
  concat $entry [string match RM_IHPSG13_* [[[$block findInst [lindex $entry 0]] getMaster] getName]]
}]]
set all_neighbours {}
foreach entry $macro_pins {
  foreach cell [macro_neighbours [lindex $entry 0]] {
    dict set all_neighbours [get_full_name $cell] $cell
  }
}
set all_neighbours [dict values $all_neighbours]

set trim_lines {}
set edited 0
for {set round 1} {$round <= 3} {incr round} {
  foreach entry $macro_pins {
    lassign $entry name pin_name sram
    set prefix [macro_prefix $name]
    set tolerance 0.1
    set neighbours [macro_neighbours $name]
    set error [lead_error $name $pin_name $neighbours]
    if {abs($error) <= $tolerance} {
      continue
    }

    set neighbour_arrival [mean_arrival $neighbours slow]
    set common_arrival [mean_arrival $all_neighbours slow]
    lassign [current_link $name] tap_net chained
    set pin_buffer [$block findInst ${prefix}_clock]
    lassign [[$pin_buffer findITerm A] getAvgXY] found pin_x pin_y
    lassign [tap_point $tap_net] x y tap_arrival
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set stages [expr {$chained ? max(1, int(ceil($distance / $link_span))) + 1 : 1}]
    set link_delay [expr {[late_arrival [get_pins $name/$pin_name]] - $tap_arrival}]
    set aim [expr {$neighbour_arrival - [macro_lead $name $pin_name]}]
    set taps [clock_taps [tree_root $tap_net] $pin_x $pin_y $aim [expr {$link_delay / $stages}]]

    set best [list $tap_net $chained]
    set best_miss [expr {abs($error)}]
    set last $best
    set tried 0
    foreach tap $taps {
      lassign $tap trial_net rank distance
      foreach trial_chained {0 1} {
        if {$tried == 5 || ($trial_net eq $tap_net && $trial_chained == $chained)} {
          continue
        }
        incr tried
        set edited 1
        set before [net_pins]
        global_route -start_incremental
        clock_link $prefix $trial_net $pin_buffer $trial_chained
        route_edits $before
        extract_wires
        set trial_error [lead_error $name $pin_name $neighbours]
        set shift [expr {[mean_arrival $all_neighbours slow] - $common_arrival}]
        puts [format "eco: %s from %s%s, lead error %+.3f ns, flip-flops moved %+.3f ns" $name \
          [$trial_net getName] [expr {$trial_chained ? " through a chain" : ""}] $trial_error $shift]
        set last [list $trial_net $trial_chained]
        if {abs($trial_error) + abs($shift) < $best_miss} {
          set best $last
          set best_miss [expr {abs($trial_error) + abs($shift)}]
        }
      }
    }
    if {$last ne $best} {
      set before [net_pins]
      global_route -start_incremental
      clock_link $prefix [lindex $best 0] $pin_buffer [lindex $best 1]
      route_edits $before
      extract_wires
    }
    lappend trim_lines [format "round %d: %s/%s lead error %+.3f ns, now %+.3f ns from %s%s" $round $name $pin_name \
      $error [lead_error $name $pin_name $neighbours] [[lindex $best 0] getName] \
      [expr {[lindex $best 1] ? " through a chain" : ""}]]
  }
}
foreach entry $macro_pins {
  lassign $entry name pin_name
  lappend trim_lines [format "%s/%s lead error %+.3f ns" $name $pin_name \
    [lead_error $name $pin_name [macro_neighbours $name]]]
}
set trim_report [open $reports/5_eco_clock_trim.txt w]
puts $trim_report [join $trim_lines \n]
close $trim_report
foreach line $trim_lines {
  puts "eco: $line"
}

# Timing repair, where the extracted wires leave a path failing
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN) || [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  set before [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  puts "eco: [route_edits $before] nets routed again"
  set edited 1
} else {
  puts "eco: no path fails, the routed database stands"
}

# Extraction drops the router's patches, so the wires are checked and mended once more.
if {$edited} {
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $reports/5_eco_antennas.rpt

write_db $::env(RESULTS_DIR)/5_eco.odb

extract_wires
report_worst_slack -max
report_worst_slack -min
report_tns
report_scenes 5_eco
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_eco_hold.rpt
