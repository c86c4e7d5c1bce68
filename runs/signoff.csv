name,figure,value
dedisp_part,bench_block_cycles,511
dedisp_part,bench_latency_cycles,9
dedisp_part,cell_area_um2,430305
dedisp_part,core_area_um2,640545
dedisp_part,die_area_um2,1.00087e+06
dedisp_part,excepted_endpoints,0
dedisp_part,exceptions,2
dedisp_part,hold_slack_ns,0.075264
dedisp_part,period_ns,7.84
dedisp_part,power_mw,9.41953
dedisp_part,setup_slack_ns,1.05398
dedisp_part,synth_cells,13136
dedisp_part,timed_endpoints,29330
dedisp_part,wire_length_um,1.07465e+06
dedisp_tile,bench_block_cycles,511
dedisp_tile,bench_latency_cycles,9
dedisp_tile,cell_area_um2,209654
dedisp_tile,core_area_um2,5.05248e+06
dedisp_tile,die_area_um2,5.14915e+06
dedisp_tile,die_aspect,0.817365
dedisp_tile,die_aspect_inverse,1.22344
dedisp_tile,excepted_endpoints,1463
dedisp_tile,exceptions,13
dedisp_tile,hold_slack_ns,0.100487
dedisp_tile,max_delays_ns,110.716
dedisp_tile,period_ns,7.84
dedisp_tile,power_mw,48.6059
dedisp_tile,setup_slack_ns,1.02193
dedisp_tile,synth_cells,4963
dedisp_tile,timed_endpoints,11172
dedisp_tile,wire_length_um,1.02319e+06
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
