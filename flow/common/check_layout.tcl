# Landing check of a finished level: placement, supplies, routing and timing
# Prints one line per item, "LAYOUT <item> PASS|FAIL <figure>", for the
# pending list to be compared against.

set ::stage_input $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/common/read_platform.tcl
set ::clock_tree_built 1
read_constraints
set reports $::env(RESULTS_DIR)/reports
set block [ord::get_db_block]

proc verdict {item ok figure} {
  puts "LAYOUT $item [expr {$ok ? {PASS} : {FAIL}}] $figure"
}

# legal placement, macros included
set placement_ok [expr {![catch {check_placement} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "legal" : [string map {"\n" " "} $message]}]

# every supply connected
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid/$net $ok [expr {$ok ? "connected" : [string map {"\n" " "} $message]}]
}

# unrouted signal nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
verdict routing/unrouted [expr {$unrouted == 0}] $unrouted

# router's own check, as finish wrote it
set markers 0
set drc_file $reports/6_final_drc.rpt
if {![file exists $drc_file]} {
  error "check_layout: no router check at $drc_file"
}
set channel [open $drc_file]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
verdict routing/drc [expr {$markers == 0}] $markers

# slack on extracted wires, every corner loaded
read_extracted $::env(RESULTS_DIR)/6_final.spef
proc worst_slack {kind} {
  with_output_to_variable text {report_worst_slack -$kind -digits 3}
  if {![regexp {worst slack[^-0-9]*([-0-9.]+)} $text all slack]} {
    error "check_layout: no worst slack in: $text"
  }
  return $slack
}
set setup [worst_slack max]
set hold [worst_slack min]
verdict slack/setup [expr {$setup >= 0}] [format %.3f $setup]
verdict slack/hold [expr {$hold >= 0}] [format %.3f $hold]
