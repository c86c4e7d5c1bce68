# The tile as a chip sees it: its LEF and one corner's Liberty under a one-instance wrapper

set corner $::env(CORNER)
set work $::env(WORK_DIR)
set summary "dedisp_tile macro, $corner corner, $::env(SPEED_GRADE) grade"

proc fail {message} {
  puts "MACRO LOAD FAIL: $::summary: $message"
  exit 1
}

set_thread_count $::env(THREADS)

# Kit and tile views, nothing else
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(TILE_LEF)
read_liberty $::env(SC_LIB)
read_liberty $::env(TILE_LIB)

set master [[ord::get_db] findMaster dedisp_tile]
if {$master eq "NULL"} {
  fail "no macro dedisp_tile in $::env(TILE_LEF)"
}

# Wrapper netlist from the LEF's pins, every signal pin on a port of its own name
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name all name index
  if {![dict exists $widths $name] || [dict get $widths $name] < $index} {
    dict set widths $name $index
  }
  dict set directions $name [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
}
set lines [list "module chip ([join [dict keys $widths] {, }]);"]
dict for {name width} $widths {
  set range [expr {$width < 0 ? "" : "\[$width:0\] "}]
  lappend lines "  [dict get $directions $name] $range$name;"
}
lappend lines "  dedisp_tile u_tile ([join [lmap name [dict keys $widths] {format .%s(%s) $name $name}] {, }]);" endmodule
set wrapper $work/chip_$corner.v
set handle [open $wrapper w]
puts $handle [join $lines \n]
close $handle

if {[catch {
  read_verilog $wrapper
  link_design chip
} message]} {
  fail "wrapper not linked: $message"
}
# Same pins in both views
set lib_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */dedisp_tile]] {get_name $pin}]
set lef_pins [lmap mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  $mterm getName
}]
foreach {pins others label} [list $lef_pins $lib_pins "LEF pins lack a Liberty pin" $lib_pins $lef_pins "Liberty pins lack a LEF pin"] {
  set unmatched [lmap pin $pins {expr {$pin in $others ? [continue] : $pin}}]
  if {[llength $unmatched]} {
    fail "[llength $unmatched] $label, such as [lindex $unmatched 0]"
  }
}

# Functional clocks of the grade, every port at the edge, so that the figures are the tile's own
source $::env(FLOW_DIR)/../constraints/speed_grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set core_inputs [get_ports {ch_valid ch_sof ch_data[*] so_credit}]
set core_outputs [get_ports {so_valid so_trial[*] so_sum[*]}]
set fabric_inputs [get_ports -filter "direction == input" ahb_*]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock hclk $fabric_inputs
set_output_delay 0 -clock hclk $fabric_outputs

# Extreme of a property over the worst path to each endpoint
proc extreme {function property delay args} {
  set values [lmap end [find_timing_paths {*}$args -path_delay $delay -group_path_count 10000 -endpoint_path_count 1] {
    get_property $end $property
  }]
  if {![llength $values]} {
    fail "no $delay path [join $args]"
  }
  return [tcl::mathfunc::$function {*}$values]
}

# An output's arrival counts from the clock edge at the port. An input's latest arrival is its
# setup slack with no delay outside, and the time it must be held is its hold slack negated.
set rows {}
lappend rows [list "clk to so_*" "latest output" [extreme max arrival max -to $core_outputs]]
lappend rows [list "clk to so_*" "earliest output" [extreme min arrival min -to $core_outputs]]
lappend rows [list "ch_*, so_credit" "latest input" [extreme min slack max -from $core_inputs]]
lappend rows [list "ch_*, so_credit" "hold after edge" [expr {-[extreme min slack min -from $core_inputs]}]]
lappend rows [list "hclk to ahb_* out" "latest output" [extreme max arrival max -to $fabric_outputs]]
lappend rows [list "hclk to ahb_* out" "earliest output" [extreme min arrival min -to $fabric_outputs]]
lappend rows [list "ahb_* in" "latest input" [extreme min slack max -from $fabric_inputs]]
lappend rows [list "ahb_* in" "hold after edge" [expr {-[extreme min slack min -from $fabric_inputs]}]]

# The tile's exceptions at the chip
# The fragment must set the setup bound of rst_n and of hresetn into clk and leave them no hold check,
# as sign-off of the tile does, and nothing in it may fail to find its pin or clock. The views give
# hresetn a removal check into clk, which the fragment must drop.
set exception_rows {}
if {$::env(CHIP_SDC) ne ""} {
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock hclk [get_ports hresetn]
  set crossings {rst_n clk hresetn clk}
  set before {}
  foreach {pin clock} $crossings {
    if {![llength [find_timing_paths -through [get_pins u_tile/$pin] -to [get_clocks $clock] -path_delay max]]} {
      fail "no setup check from $pin into $clock before the fragment, so the check would see nothing"
    }
    dict set before $pin [extreme min slack max -through [get_pins u_tile/$pin] -to [get_clocks $clock]]
  }
  if {![llength [find_timing_paths -through [get_pins u_tile/hresetn] -to [get_clocks clk] -path_delay min]]} {
    fail "no hold check from hresetn into clk before the fragment, so the check would see nothing"
  }
  set ::dedisp_tile_instance u_tile
  set ::dedisp_tile_clk clk
  set ::dedisp_tile_hclk hclk
  set text ""
  if {[catch {tee -variable text -quiet [list source $::env(CHIP_SDC)]} message]} {
    fail "[file tail $::env(CHIP_SDC)] not read: $message"
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {[llength $warnings]} {
    fail "[file tail $::env(CHIP_SDC)]: [llength $warnings] warnings, such as: [lindex $warnings 0]"
  }
  foreach {pin clock} $crossings {
    set holds [find_timing_paths -through [get_pins u_tile/$pin] -to [get_clocks $clock] -path_delay min]
    if {[llength $holds]} {
      fail "[file tail $::env(CHIP_SDC)] leaves a hold check from $pin into $clock"
    }
    set after [extreme min slack max -through [get_pins u_tile/$pin] -to [get_clocks $clock]]
    if {abs($after - [dict get $before $pin]) < 0.001} {
      fail "[file tail $::env(CHIP_SDC)] leaves the setup of $pin into $clock at [format %.3f $after] ns, as without it"
    }
    lappend exception_rows [format "%-20s %-16s %8.3f ns, %.3f ns without the fragment" "$pin to $clock" \
      "setup slack" $after [dict get $before $pin]]
  }
}

set text [list "Macro load of dedisp_tile, $corner corner, grade $::env(SPEED_GRADE) (clk $core_period ns)" \
  "read: $::env(TECH_LEF), $::env(SC_LEF), $::env(TILE_LEF), $::env(SC_LIB), $::env(TILE_LIB)" \
  "wrapper: $wrapper, [dict size $widths] ports, [llength [get_pins u_tile/*]] tile pins linked" ""]
foreach row $rows {
  lappend text [format "%-20s %-16s %8.3f ns" {*}$row]
}
if {[llength $exception_rows]} {
  lappend text "" "chip fragment: $::env(CHIP_SDC), rst_n and hresetn into clk bounded with no hold check" {*}$exception_rows
}
lappend text "" "MACRO LOAD PASS: $summary, [llength [get_pins u_tile/*]] pins"
set handle [open $::env(REPORT) w]
puts $handle [join $text \n]
close $handle
puts [join $text \n]
