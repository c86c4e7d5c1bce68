# dedisp_part: settings shared by the functional and shift modes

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

# top-level repeaters on every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/port_reference.sdc
