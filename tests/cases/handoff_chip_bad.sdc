# Chip fragment with the hold of hresetn dropped towards the wrong clock, which must be refused
set tile $::dedisp_tile_instance
set_max_delay 13.139 -ignore_clock_latency -through [get_pins $tile/hresetn] -to [get_clocks ${::dedisp_tile_clk}]
set_max_delay 8.275 -ignore_clock_latency -through [get_pins $tile/rst_n]
set_false_path -hold -through [get_pins $tile/rst_n]
set_false_path -hold -through [get_pins $tile/hresetn] -to [get_clocks ${::dedisp_tile_hclk}]
