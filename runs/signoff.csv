name,figure,value
rld_tile,bench_busy_end_ns,90454.3
rld_tile,bench_busy_start_ns,1283.9
rld_tile,bench_cycles,13377
rld_tile,bench_idle_end_ns,179984
rld_tile,bench_idle_start_ns,90663.9
rld_tile,bench_lanes,4
rld_tile,bench_mbist_done_ns,34320
rld_tile,bench_mbist_end_ns,35343.9
rld_tile,bench_mbist_start_ns,1103.9
rld_tile,bench_plane_cycles,256
rld_tile,cell_area_um2,368748
rld_tile,core_area_um2,528916
rld_tile,die_area_um2,546588
rld_tile,excepted_endpoints,0
rld_tile,exceptions,4
rld_tile,hold_slack_ns,0.051188
rld_tile,period_ns,6.666
rld_tile,power_mw,26.2243
rld_tile,setup_slack_ns,0.556251
rld_tile,synth_cells,20792
rld_tile,timed_endpoints,11362
rld_tile,wire_length_um,889627
rld_tile_175,bench_busy_end_ns,77724.7
rld_tile_175,bench_busy_start_ns,1283.9
rld_tile_175,bench_cycles,13378
rld_tile_175,bench_idle_end_ns,154544
rld_tile_175,bench_idle_start_ns,77943.9
rld_tile_175,bench_lanes,4
rld_tile_175,bench_mbist_done_ns,29400
rld_tile_175,bench_mbist_end_ns,30423.9
rld_tile_175,bench_mbist_start_ns,1103.9
rld_tile_175,bench_plane_cycles,256
rld_tile_175,cell_area_um2,380367
rld_tile_175,core_area_um2,528916
rld_tile_175,die_area_um2,546588
rld_tile_175,excepted_endpoints,0
rld_tile_175,exceptions,4
rld_tile_175,hold_slack_ns,0.053664
rld_tile_175,period_ns,5.714
rld_tile_175,power_mw,30.6457
rld_tile_175,setup_slack_ns,0.151494
rld_tile_175,synth_cells,21234
rld_tile_175,timed_endpoints,11362
rld_tile_175,wire_length_um,866511
rld_top,bench_busy_end_ns,90454.3
rld_top,bench_busy_start_ns,1283.9
rld_top,bench_cycles,13377
rld_top,bench_idle_end_ns,179984
rld_top,bench_idle_start_ns,90663.9
rld_top,bench_lanes,4
rld_top,bench_mbist_done_ns,34320
rld_top,bench_mbist_end_ns,35343.9
rld_top,bench_mbist_start_ns,1103.9
rld_top,bench_plane_cycles,256
rld_top,cell_area_um2,597556
rld_top,core_area_um2,2.4943e+06
rld_top,die_area_um2,5.01386e+06
rld_top,excepted_endpoints,2036
rld_top,exceptions,16
rld_top,hold_slack_ns,0.066439
rld_top,max_delays_ns,26.666
rld_top,period_ns,6.666
rld_top,plane_lane_cycles,1024
rld_top,power_mw,218.912
rld_top,setup_slack_ns,0.396209
rld_top,synth_cells,16686
rld_top,timed_endpoints,26641
rld_top,wire_length_um,4.4054e+06
rld_top_175,bench_busy_end_ns,77724.7
rld_top_175,bench_busy_start_ns,1283.9
rld_top_175,bench_cycles,13378
rld_top_175,bench_idle_end_ns,154544
rld_top_175,bench_idle_start_ns,77943.9
rld_top_175,bench_lanes,4
rld_top_175,bench_mbist_done_ns,29400
rld_top_175,bench_mbist_end_ns,30423.9
rld_top_175,bench_mbist_start_ns,1103.9
rld_top_175,bench_plane_cycles,256
rld_top_175,cell_area_um2,598808
rld_top_175,core_area_um2,2.4943e+06
rld_top_175,die_area_um2,5.01386e+06
rld_top_175,excepted_endpoints,2040
rld_top_175,exceptions,16
rld_top_175,hold_slack_ns,0.052139
rld_top_175,max_delays_ns,25.714
rld_top_175,period_ns,5.714
rld_top_175,plane_lane_cycles,1024
rld_top_175,power_mw,254.47
rld_top_175,setup_slack_ns,0.214753
rld_top_175,synth_cells,16690
rld_top_175,timed_endpoints,26675
rld_top_175,wire_length_um,4.29807e+06
rld_top_eco,bench_busy_end_ns,90454.3
rld_top_eco,bench_busy_start_ns,1283.9
rld_top_eco,bench_cycles,13377
rld_top_eco,bench_idle_end_ns,179984
rld_top_eco,bench_idle_start_ns,90663.9
rld_top_eco,bench_lanes,4
rld_top_eco,bench_plane_cycles,256
rld_top_eco,cell_area_um2,529669
rld_top_eco,core_area_um2,2.4943e+06
rld_top_eco,die_area_um2,5.01386e+06
rld_top_eco,excepted_endpoints,1684
rld_top_eco,exceptions,16
rld_top_eco,hold_slack_ns,0.05143
rld_top_eco,max_delays_ns,26.666
rld_top_eco,period_ns,6.666
rld_top_eco,plane_lane_cycles,1024
rld_top_eco,power_mw,215.324
rld_top_eco,setup_slack_ns,0.627456
rld_top_eco,synth_cells,13193
rld_top_eco,timed_endpoints,24687
rld_top_eco,wire_length_um,4.05273e+06
