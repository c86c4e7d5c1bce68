# dedisp_tile: settings shared by the functional and shift modes

# clock margins
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sets clock_tree_built and sources the mode file again once the
# tree is built, so that port budgets follow the real latencies.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {so_valid so_trial[*] so_sum[*]}]

source /opt/signoff/sdc.tcl
source constraints/port_reference.sdc

# clk and hclk crossings
# The two clocks are asynchronous, and every crossing is a held word, a
# toggle or a reset level that a two-stage synchronizer samples or releases.
# Only the skew between its bits matters, so the delay is bounded to one core
# period of the grade and the hold check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the same bound the other way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check into the synchronizers of hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# nor into those of clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
