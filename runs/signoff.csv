name,figure,value
dedisp_part,bench_block_cycles,511
dedisp_part,bench_latency_cycles,9
dedisp_part,cell_area_um2,448476
dedisp_part,core_area_um2,640545
dedisp_part,die_area_um2,1.00087e+06
dedisp_part,excepted_endpoints,0
dedisp_part,exceptions,2
dedisp_part,hold_slack_ns,0.051081
dedisp_part,period_ns,7.84
dedisp_part,power_mw,6.07427
dedisp_part,setup_slack_ns,1.05211
dedisp_part,synth_cells,13568
dedisp_part,timed_endpoints,29372
dedisp_part,wire_length_um,1.1151e+06
dedisp_part_150mhz,bench_block_cycles,511
dedisp_part_150mhz,bench_latency_cycles,9
dedisp_part_150mhz,cell_area_um2,448476
dedisp_part_150mhz,core_area_um2,640545
dedisp_part_150mhz,die_area_um2,1.00087e+06
dedisp_part_150mhz,excepted_endpoints,0
dedisp_part_150mhz,exceptions,2
dedisp_part_150mhz,hold_slack_ns,0.051081
dedisp_part_150mhz,period_ns,6.667
dedisp_part_150mhz,power_mw,6.43693
dedisp_part_150mhz,setup_slack_ns,0.137194
dedisp_part_150mhz,synth_cells,13568
dedisp_part_150mhz,timed_endpoints,29372
dedisp_part_150mhz,wire_length_um,1.1151e+06
dedisp_part_square,bench_block_cycles,511
dedisp_part_square,bench_latency_cycles,9
dedisp_part_square,cell_area_um2,444679
dedisp_part_square,core_area_um2,985945
dedisp_part_square,die_area_um2,1.00394e+06
dedisp_part_square,excepted_endpoints,0
dedisp_part_square,exceptions,2
dedisp_part_square,hold_slack_ns,0.014338
dedisp_part_square,period_ns,7.84
dedisp_part_square,power_mw,6.16692
dedisp_part_square,setup_slack_ns,0.608862
dedisp_part_square,synth_cells,13568
dedisp_part_square,timed_endpoints,29372
dedisp_part_square,wire_length_um,1.14034e+06
dedisp_tile,bench_block_cycles,511
dedisp_tile,bench_latency_cycles,9
dedisp_tile,cell_area_um2,250333
dedisp_tile,core_area_um2,5.05248e+06
dedisp_tile,die_area_um2,5.14915e+06
dedisp_tile,die_aspect,0.817365
dedisp_tile,die_aspect_inverse,1.22344
dedisp_tile,excepted_endpoints,1128
dedisp_tile,exceptions,12
dedisp_tile,hold_slack_ns,0.074962
dedisp_tile,max_delays_ns,110.716
dedisp_tile,period_ns,7.84
dedisp_tile,power_mw,31.4323
dedisp_tile,setup_slack_ns,0.841403
dedisp_tile,synth_cells,5188
dedisp_tile,timed_endpoints,11283
dedisp_tile,wire_length_um,1.19258e+06
dedisp_tile-eco1,bench_block_cycles,511
dedisp_tile-eco1,bench_latency_cycles,9
dedisp_tile-eco1,cell_area_um2,210773
dedisp_tile-eco1,core_area_um2,5.05248e+06
dedisp_tile-eco1,die_area_um2,5.14915e+06
dedisp_tile-eco1,die_aspect,0.817365
dedisp_tile-eco1,die_aspect_inverse,1.22344
dedisp_tile-eco1,excepted_endpoints,1513
dedisp_tile-eco1,exceptions,13
dedisp_tile-eco1,hold_slack_ns,0.100558
dedisp_tile-eco1,max_delays_ns,110.716
dedisp_tile-eco1,period_ns,7.84
dedisp_tile-eco1,power_mw,48.6752
dedisp_tile-eco1,setup_slack_ns,1.02152
dedisp_tile-eco1,synth_cells,5014
dedisp_tile-eco1,timed_endpoints,11226
dedisp_tile-eco1,wire_length_um,1.02933e+06
dedisp_tile-eco2,bench_block_cycles,511
dedisp_tile-eco2,bench_latency_cycles,9
dedisp_tile-eco2,cell_area_um2,229732
dedisp_tile-eco2,core_area_um2,5.05248e+06
dedisp_tile-eco2,die_area_um2,5.14915e+06
dedisp_tile-eco2,die_aspect,0.817365
dedisp_tile-eco2,die_aspect_inverse,1.22344
dedisp_tile-eco2,excepted_endpoints,1519
dedisp_tile-eco2,exceptions,13
dedisp_tile-eco2,hold_slack_ns,0.073946
dedisp_tile-eco2,max_delays_ns,110.716
dedisp_tile-eco2,period_ns,7.84
dedisp_tile-eco2,power_mw,49.8779
dedisp_tile-eco2,setup_slack_ns,0.914422
dedisp_tile-eco2,synth_cells,5018
dedisp_tile-eco2,timed_endpoints,11227
dedisp_tile-eco2,wire_length_um,1.09844e+06
dedisp_tile_150mhz,bench_block_cycles,511
dedisp_tile_150mhz,bench_latency_cycles,9
dedisp_tile_150mhz,cell_area_um2,250333
dedisp_tile_150mhz,core_area_um2,5.05248e+06
dedisp_tile_150mhz,die_area_um2,5.14915e+06
dedisp_tile_150mhz,die_aspect,0.817365
dedisp_tile_150mhz,die_aspect_inverse,1.22344
dedisp_tile_150mhz,excepted_endpoints,1128
dedisp_tile_150mhz,exceptions,12
dedisp_tile_150mhz,hold_slack_ns,0.074962
dedisp_tile_150mhz,max_delays_ns,106.728
dedisp_tile_150mhz,period_ns,6.667
dedisp_tile_150mhz,power_mw,33.4135
dedisp_tile_150mhz,setup_slack_ns,0.337532
dedisp_tile_150mhz,synth_cells,5188
dedisp_tile_150mhz,timed_endpoints,11283
dedisp_tile_150mhz,wire_length_um,1.19258e+06
dedisp_tile_150mhz-eco2,bench_block_cycles,511
dedisp_tile_150mhz-eco2,bench_latency_cycles,9
dedisp_tile_150mhz-eco2,cell_area_um2,229732
dedisp_tile_150mhz-eco2,core_area_um2,5.05248e+06
dedisp_tile_150mhz-eco2,die_area_um2,5.14915e+06
dedisp_tile_150mhz-eco2,die_aspect,0.817365
dedisp_tile_150mhz-eco2,die_aspect_inverse,1.22344
dedisp_tile_150mhz-eco2,excepted_endpoints,1519
dedisp_tile_150mhz-eco2,exceptions,13
dedisp_tile_150mhz-eco2,hold_slack_ns,0.073946
dedisp_tile_150mhz-eco2,max_delays_ns,106.728
dedisp_tile_150mhz-eco2,period_ns,6.667
dedisp_tile_150mhz-eco2,power_mw,55.4736
dedisp_tile_150mhz-eco2,setup_slack_ns,0.210422
dedisp_tile_150mhz-eco2,synth_cells,5018
dedisp_tile_150mhz-eco2,timed_endpoints,11227
dedisp_tile_150mhz-eco2,wire_length_um,1.09844e+06
dedisp_tile_square,bench_block_cycles,511
dedisp_tile_square,bench_latency_cycles,9
dedisp_tile_square,cell_area_um2,231175
dedisp_tile_square,core_area_um2,5.15699e+06
dedisp_tile_square,die_area_um2,5.25475e+06
dedisp_tile_square,die_aspect,1.00475
dedisp_tile_square,die_aspect_inverse,0.995274
dedisp_tile_square,excepted_endpoints,1128
dedisp_tile_square,exceptions,12
dedisp_tile_square,hold_slack_ns,0.092318
dedisp_tile_square,max_delays_ns,110.716
dedisp_tile_square,period_ns,7.84
dedisp_tile_square,power_mw,31.5137
dedisp_tile_square,setup_slack_ns,0.982798
dedisp_tile_square,slot_height_um,2286.9
dedisp_tile_square,slot_width_um,2297.76
dedisp_tile_square,synth_cells,5188
dedisp_tile_square,timed_endpoints,11283
dedisp_tile_square,wire_length_um,1.15735e+06
