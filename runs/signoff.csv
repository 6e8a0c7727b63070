name,figure,value
hyx_lane,bench_block_cycles,7681
hyx_lane,bench_idle_end_ns,10520
hyx_lane,bench_idle_start_ns,6512
hyx_lane,cell_area_um2,3506.68
hyx_lane,core_area_um2,18488.4
hyx_lane,die_area_um2,18753.6
hyx_lane,excepted_endpoints,4
hyx_lane,exceptions,6
hyx_lane,hold_slack_ns,0.005559
hyx_lane,max_delays_ns,1
hyx_lane,period_ns,1
hyx_lane,power_mw,56.0349
hyx_lane,setup_slack_ns,0.018006
hyx_lane,synth_cells,22675
hyx_lane,timed_endpoints,19316
hyx_lane,wire_length_um,189913
hyx_top,bench_block_cycles,7681
hyx_top,bench_idle_end_ns,10520
hyx_top,bench_idle_start_ns,6512
hyx_top,cell_area_um2,3991.11
hyx_top,core_area_um2,108321
hyx_top,die_area_um2,108969
hyx_top,excepted_endpoints,556
hyx_top,exceptions,14
hyx_top,hold_slack_ns,0.004752
hyx_top,max_delays_ns,1
hyx_top,period_ns,1
hyx_top,power_mw,266.686
hyx_top,setup_slack_ns,0.020282
hyx_top,synth_cells,21374
hyx_top,timed_endpoints,25044
hyx_top,wire_length_um,375335
