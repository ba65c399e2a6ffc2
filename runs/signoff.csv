name,figure,value
rse,bench_frame_pixels_per_cycle,0.9707
rse,bench_solve_cycles,784
rse,bench_tile_pixels_per_cycle,1
rse,bench_warp_stack_latency_cycles,11
rse,cell_area_um2,1.18853e+06
rse,core_area_um2,4.11506e+06
rse,die_area_um2,4.21382e+06
rse,die_aspect_ratio,2
rse,excepted_endpoints,3466
rse,exceptions,10
rse,hold_slack_ns,0.075353
rse,max_delays_ns,8.333
rse,period_ns,8.333
rse,power_mw,39.9256
rse,setup_slack_ns,0.466381
rse,synth_cells,72503
rse,timed_endpoints,38624
rse,wire_length_um,3.23994e+06
