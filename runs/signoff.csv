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
dedisp_tile,cell_area_um2,217928
dedisp_tile,core_area_um2,5.97699e+06
dedisp_tile,die_area_um2,6.08204e+06
dedisp_tile,die_aspect,0.839665
dedisp_tile,die_aspect_inverse,1.19095
dedisp_tile,excepted_endpoints,1463
dedisp_tile,exceptions,13
dedisp_tile,hold_slack_ns,0.078978
dedisp_tile,max_delays_ns,110.716
dedisp_tile,period_ns,7.84
dedisp_tile,power_mw,49.5781
dedisp_tile,setup_slack_ns,0.497134
dedisp_tile,synth_cells,4963
dedisp_tile,timed_endpoints,11172
dedisp_tile,wire_length_um,1.13227e+06
