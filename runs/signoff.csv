name,figure,value
kerrville_xpt,bench_latency_frames,1
kerrville_xpt,bench_place_cycles,4
kerrville_xpt,bench_power_from_ns,1.63448e+06
kerrville_xpt,bench_power_to_ns,1.77243e+06
kerrville_xpt,bench_repack_cycles,105
kerrville_xpt,bench_salvo_cycles,10754
kerrville_xpt,cell_area_um2,1.41634e+06
kerrville_xpt,core_area_um2,3.94836e+06
kerrville_xpt,die_area_um2,7.3441e+06
kerrville_xpt,excepted_endpoints,54160
kerrville_xpt,exceptions,30
kerrville_xpt,hold_slack_ns,0.069261
kerrville_xpt,max_delays_ns,58.867
kerrville_xpt,multicycles,3
kerrville_xpt,period_ns,8.695
kerrville_xpt,power_mw,95.5451
kerrville_xpt,setup_slack_ns,0.222975
kerrville_xpt,synth_cells,55093
kerrville_xpt,timed_endpoints,121352
kerrville_xpt,wire_length_um,4.53896e+06
