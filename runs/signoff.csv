name,figure,value
rld_tile,bench_busy_end_ns,90454.3
rld_tile,bench_busy_start_ns,1283.9
rld_tile,bench_cycles,13377
rld_tile,bench_idle_end_ns,179984
rld_tile,bench_idle_start_ns,90663.9
rld_tile,bench_lanes,4
rld_tile,bench_plane_cycles,256
rld_tile,cell_area_um2,361628
rld_tile,core_area_um2,528916
rld_tile,die_area_um2,546588
rld_tile,excepted_endpoints,0
rld_tile,exceptions,4
rld_tile,hold_slack_ns,0.057965
rld_tile,period_ns,6.666
rld_tile,power_mw,30.9949
rld_tile,setup_slack_ns,0.423347
rld_tile,synth_cells,20155
rld_tile,timed_endpoints,11344
rld_tile,wire_length_um,771647
