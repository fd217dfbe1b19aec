name,figure,value
ledge_band,bench_first_pixel_cycles,6
ledge_band,bench_power_from_ns,431128
ledge_band,bench_power_to_ns,465264
ledge_band,bench_render_cycles,2021
ledge_band,cell_area_um2,748865
ledge_band,core_area_um2,2.47431e+06
ledge_band,die_area_um2,2.52856e+06
ledge_band,excepted_endpoints,0
ledge_band,exceptions,3
ledge_band,hold_slack_ns,0.065477
ledge_band,period_ns,8.333
ledge_band,power_mw,44.2224
ledge_band,setup_slack_ns,0.406311
ledge_band,synth_cells,22590
ledge_band,timed_endpoints,41045
ledge_band,wire_length_um,2.29784e+06
ledge_rip,bench_first_pixel_cycles,6
ledge_rip,bench_power_from_ns,431128
ledge_rip,bench_power_to_ns,465264
ledge_rip,bench_render_cycles,2021
ledge_rip,cell_area_um2,683305
ledge_rip,core_area_um2,1.44577e+07
ledge_rip,die_area_um2,1.46153e+07
ledge_rip,excepted_endpoints,620
ledge_rip,exceptions,14
ledge_rip,hold_slack_ns,0.071233
ledge_rip,max_delays_ns,109.083
ledge_rip,period_ns,8.333
ledge_rip,power_mw,228.516
ledge_rip,setup_slack_ns,0.307613
ledge_rip,synth_cells,24567
ledge_rip,timed_endpoints,27556
ledge_rip,wire_length_um,3.99946e+06
