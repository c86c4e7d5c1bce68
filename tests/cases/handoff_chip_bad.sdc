# Chip fragment that bounds rst_n towards the wrong clock, which must be refused
set tile $::dedisp_tile_instance
set_max_delay 8.577 -ignore_clock_latency -through [get_pins $tile/rst_n] -to [get_clocks ${::dedisp_tile_hclk}]
set_false_path -hold -through [get_pins $tile/rst_n]
