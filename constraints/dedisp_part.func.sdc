# dedisp_part, functional mode

# core clock
source constraints/speed_grade.sdc
create_clock -name clk -period $core_period [get_ports clk]

# Scan shift and test mode are off in functional use, which opens every
# clock gate to its enable and keeps the scan muxes on their data inputs.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/dedisp_part.common.sdc

# Port budgets of each grade, the top's share of each crossing
set budget [dict get {
    127.5mhz {sample 4.4 trial 4.0 sum 4.0 reset 3.9 test 3.136 scan_out 5.9}
    150mhz {sample 3.8 trial 3.4 sum 3.4 reset 3.3 test 2.667 scan_out 5.1}
} $speed_grade]

# port budgets, from the mean clock arrival at the port registers
set core [port_reference clk]
set core_hold [port_reference clk min]

# sample bus, west edge
set sample_bus [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -max [dict get $budget sample] $sample_bus
set_input_delay {*}$core_hold -min 0.0 -add_delay $sample_bus

# trial bus, east edge
set trial_bus [get_ports {trl_valid trl_index[*] trl_drift[*] trl_offset[*]}]
set_input_delay {*}$core -max [dict get $budget trial] $trial_bus
set_input_delay {*}$core_hold -min 0.0 -add_delay $trial_bus

# partial-sum bus, east edge
set sum_bus [get_ports {psum_valid psum_data[*]}]
set_output_delay {*}[output_budget clk [dict get $budget sum]] $sum_bus
set_output_delay {*}$core_hold -min 0.0 -add_delay $sum_bus

# reset from the top's synchronizer, west edge
set_input_delay {*}$core -max [dict get $budget reset] [get_ports rst_n]
set_input_delay {*}$core_hold -min 0.0 -add_delay [get_ports rst_n]

# scan and test, west edge
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [dict get $budget test] $test_inputs
set_input_delay {*}$core_hold -min 0.0 -add_delay $test_inputs

# The last register of each chain also reaches the tile's south pins in
# functional mode, up to 2.5 mm away, so most of the cycle is left outside.
set_output_delay {*}[output_budget clk [dict get $budget scan_out]] [get_ports scan_out[*]]
set_output_delay {*}$core_hold -min 0.0 -add_delay [get_ports scan_out[*]]
