# dedisp_part, scan shift mode

# scan clock
create_clock -name clk -period 40.0 [get_ports clk]

# The chains shift with every clock gate held open by its test enable.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/dedisp_part.common.sdc

# every port at 40% of the period
set core [port_reference clk]
set core_hold [port_reference clk min]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 16.0 $inputs
set_input_delay {*}$core_hold -min 0.0 -add_delay $inputs
set_output_delay {*}[output_budget clk 16.0] [all_outputs]
set_output_delay {*}$core_hold -min 0.0 -add_delay [all_outputs]
