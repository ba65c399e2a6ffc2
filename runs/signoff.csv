name,figure,value
rse,bench_frame_pixels_per_cycle,0.9707
rse,bench_solve_cycles,784
rse,bench_tile_pixels_per_cycle,1
rse,bench_warp_stack_latency_cycles,11
rse,cell_area_um2,1.13019e+06
rse,core_area_um2,3.94338e+06
rse,die_area_um2,4.04007e+06
rse,die_aspect_ratio,2
rse,excepted_endpoints,3590
rse,exceptions,10
rse,hold_slack_ns,0.071336
rse,max_delays_ns,8.333
rse,period_ns,8.333
rse,power_mw,35.2196
rse,setup_slack_ns,1.38323
rse,synth_cells,61312
rse,timed_endpoints,39336
rse,wire_length_um,3.24434e+06
rse_140,bench_frame_pixels_per_cycle,0.9707
rse_140,bench_solve_cycles,789
rse_140,bench_tile_pixels_per_cycle,1
rse_140,bench_warp_stack_latency_cycles,11
rse_140,cell_area_um2,1.13019e+06
rse_140,core_area_um2,3.94338e+06
rse_140,die_area_um2,4.04007e+06
rse_140,die_aspect_ratio,2
rse_140,excepted_endpoints,3590
rse_140,exceptions,10
rse_140,hold_slack_ns,0.071336
rse_140,max_delays_ns,8.333
rse_140,period_ns,7.143
rse_140,power_mw,40.3627
rse_140,setup_slack_ns,0.193228
rse_140,synth_cells,61312
rse_140,timed_endpoints,39336
rse_140,wire_length_um,3.24434e+06
