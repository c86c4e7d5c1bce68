# Bad stand-alone SDC: it still leans on the sign-off tool's procedures
create_clock -name clk -period 7.84 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 3.53 [get_ports ch_valid]
