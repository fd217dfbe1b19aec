name,figure,value
ledge_band,bench_first_pixel_cycles,6
ledge_band,bench_power_from_ns,431128
ledge_band,bench_power_to_ns,465264
ledge_band,bench_render_cycles,2021
ledge_band,cell_area_um2,763630
ledge_band,core_area_um2,2.47431e+06
ledge_band,die_area_um2,2.52856e+06
ledge_band,excepted_endpoints,0
ledge_band,exceptions,3
ledge_band,hold_slack_ns,0.057145
ledge_band,period_ns,8.333
ledge_band,power_mw,45.2386
ledge_band,setup_slack_ns,0.244774
ledge_band,synth_cells,22408
ledge_band,timed_endpoints,41081
ledge_band,wire_length_um,2.38079e+06
ledge_rip,bench_first_pixel_cycles,6
ledge_rip,bench_power_from_ns,431128
ledge_rip,bench_power_to_ns,465264
ledge_rip,bench_render_cycles,2021
ledge_rip,cell_area_um2,688599
ledge_rip,core_area_um2,1.44577e+07
ledge_rip,die_area_um2,1.46153e+07
ledge_rip,excepted_endpoints,620
ledge_rip,exceptions,14
ledge_rip,hold_slack_ns,0.073359
ledge_rip,max_delays_ns,109.201
ledge_rip,period_ns,8.333
ledge_rip,power_mw,232.854
ledge_rip,setup_slack_ns,0.34927
ledge_rip,synth_cells,24698
ledge_rip,timed_endpoints,27732
ledge_rip,wire_length_um,4.00726e+06
