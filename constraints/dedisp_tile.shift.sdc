# dedisp_tile, scan shift mode

# scan clocks, and the grade's core period for the crossings
source constraints/speed_grade.sdc
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# The chains shift with every clock gate held open by its test enable and
# every reset synchronizer bypassed, so resets come straight from the ports.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/dedisp_tile.common.sdc

# every port at 40% of the period, on the clock of its registers
set core [port_reference clk]
set core_hold [port_reference clk min]
set fabric [port_reference hclk]
set fabric_hold [port_reference hclk min]

# clk ports, rst_n among them
# Chains 0 to 17 hold clk registers and chain 18 the hclk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat {rst_n ch_valid ch_sof ch_data[*] so_credit scan_en test_mode} $core_scan_in]]
set core_out [get_ports [concat {so_valid so_trial[*] so_sum[*]} $core_scan_out]]
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core_hold -min 0.0 -add_delay $core_in
set_output_delay {*}[output_budget clk 16.0] $core_out
set_output_delay {*}$core_hold -min 0.0 -add_delay $core_out

# hclk ports
set fabric_in [concat [get_ports -filter "direction == input" ahb_*] [get_ports {hresetn scan_in[18]}]]
set fabric_out [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[18]}]]
set_input_delay {*}$fabric -max 16.0 $fabric_in
set_input_delay {*}$fabric_hold -min 0.0 -add_delay $fabric_in
set_output_delay {*}[output_budget hclk 16.0] $fabric_out
set_output_delay {*}$fabric_hold -min 0.0 -add_delay $fabric_out

# With the synchronizers bypassed, rst_n clears every core register, the
# partitions' among them, and reaches the fabric's copy of the core state.
# The tester holds it still while the chains shift and changes it a whole
# shift period ahead of the next edge. Every path from it, into either
# clock, is bounded by the period less the setup uncertainty (39.765 ns),
# its port budget of 16 ns included, with no hold or removal check.
set_max_delay 39.765 -ignore_clock_latency -from [get_ports rst_n]
# it never changes while the clocks run
set_false_path -hold -from [get_ports rst_n]

# A partition keeps the share of the period that its own rst_n budget
# leaves it in functional use for its reset tree and recovery, at most
# 7.605 - 3.9 = 3.705 ns (the 127.5 MHz grade), so the top's tree must
# reach the partition pins by 40 - 3.705 = 36.295 ns in either grade.
set_max_delay 36.295 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_part*/rst_n]
