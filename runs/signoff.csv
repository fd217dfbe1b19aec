name,figure,value
ledge_band,bench_first_pixel_cycles,6
ledge_band,bench_power_from_ns,431128
ledge_band,bench_power_to_ns,465264
ledge_band,bench_render_cycles,2021
ledge_band,cell_area_um2,745328
ledge_band,core_area_um2,2.47431e+06
ledge_band,die_area_um2,2.52856e+06
ledge_band,excepted_endpoints,0
ledge_band,exceptions,3
ledge_band,hold_slack_ns,0.058797
ledge_band,period_ns,8.333
ledge_band,power_mw,44.2136
ledge_band,setup_slack_ns,0.414254
ledge_band,synth_cells,22590
ledge_band,timed_endpoints,41045
ledge_band,wire_length_um,2.29536e+06
