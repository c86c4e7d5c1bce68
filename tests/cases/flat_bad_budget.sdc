# ch_data[13] arrives 12 ns after the edge, past the next edge with or without the tree's latency.
# The budget is added beside the stand-alone file's own, since the timer must not drop a delay
# that has a reference pin.
set_input_delay 12.0 -clock [get_clocks clk] -max -add_delay [get_ports {ch_data[13]}]
