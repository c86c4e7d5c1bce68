# dedisp_tile, functional mode

# clocks
source constraints/speed_grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# Scan shift and test mode are off in functional use, which puts the reset
# synchronizers and clock gates in their functional paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/dedisp_tile.common.sdc

# Port budgets of each grade: 45% of the core period for the channelizer
# stream, 65% for the search port and 40% for every other core port.
set budget [dict get {
    127.5mhz {stream 3.53 search 5.1 other 3.136}
    150mhz {stream 3.0 search 4.333 other 2.667}
} $speed_grade]

# port budgets, from the mean clock arrival at the port registers
set core [port_reference clk]
set core_hold [port_reference clk min]
set fabric [port_reference hclk]
set fabric_hold [port_reference hclk min]

# channelizer stream, west edge
set stream [get_ports {ch_valid ch_sof ch_data[*]}]
set_input_delay {*}$core -max [dict get $budget stream] $stream
set_input_delay {*}$core_hold -min 0.0 -add_delay $stream

# search output and credit return, east edge
set search_out [get_ports {so_valid so_trial[*] so_sum[*]}]
set_output_delay {*}[output_budget clk [dict get $budget search]] $search_out
set_output_delay {*}$core_hold -min 0.0 -add_delay $search_out
set_input_delay {*}$core -max [dict get $budget search] [get_ports so_credit]
set_input_delay {*}$core_hold -min 0.0 -add_delay [get_ports so_credit]

# AHB-Lite, south edge
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 8.0 $ahb_in
set_input_delay {*}$fabric_hold -min 0.0 -add_delay $ahb_in
set_output_delay {*}[output_budget hclk 8.0] $ahb_out
set_output_delay {*}$fabric_hold -min 0.0 -add_delay $ahb_out

# resets, south edge
set_input_delay {*}$core -max [dict get $budget other] [get_ports rst_n]
set_input_delay {*}$core_hold -min 0.0 -add_delay [get_ports rst_n]
set_input_delay {*}$fabric -max 8.0 [get_ports hresetn]
set_input_delay {*}$fabric_hold -min 0.0 -add_delay [get_ports hresetn]

# hresetn also clears the core side of the handshake at once, through that
# side's reset synchronizer; its rise reaches it only after the fabric side's
# two-edge release. The core takes a request three clk edges after its
# synchronizer first sees it, so the clear must arrive within a core period of
# the port: the port budget and then one core period. Like every crossing, it
# has no removal check.
set_max_delay [expr {8.0 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# rst_n may change at any time and enters only the first stage of the core's
# reset synchronizer. Its paths get the port budget and then one core period,
# and no hold check.
set_max_delay [expr {[dict get $budget other] + $core_period}] -ignore_clock_latency -from [get_ports rst_n]
# the second stage retimes it
set_false_path -hold -from [get_ports rst_n]

# scan and test, 40% of the period of each chain's clock
# Chains 0 to 17 hold clk registers and chain 18 the hclk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max [dict get $budget other] $core_test
set_input_delay {*}$core_hold -min 0.0 -add_delay $core_test
set_output_delay {*}[output_budget clk [dict get $budget other]] [get_ports $core_scan_out]
set_output_delay {*}$core_hold -min 0.0 -add_delay [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[18]}]
set_input_delay {*}$fabric_hold -min 0.0 -add_delay [get_ports {scan_in[18]}]
set_output_delay {*}[output_budget hclk 8.0] [get_ports {scan_out[18]}]
set_output_delay {*}$fabric_hold -min 0.0 -add_delay [get_ports {scan_out[18]}]
