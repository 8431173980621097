name,figure,value
dru,bench_bist_cycles,5160
dru,bench_center_update_cycles,30
dru,bench_lanes,3
dru,bench_tile_cycles,5608
dru,cell_area_um2,18254.5
dru,core_area_um2,66558.1
dru,die_area_um2,68940.8
dru,excepted_endpoints,2992
dru,exceptions,28
dru,hold_slack_ns,0.008164
dru,max_delays_ns,10.8417
dru,period_ns,0.8417
dru,power_mw,173.45
dru,setup_slack_ns,0.039316
dru,synth_cells,102913
dru,tile_lane_cycles,16824
dru,timed_endpoints,197028
dru,wire_length_um,1.02606e+06
dru_4k120,bench_bist_cycles,5160
dru_4k120,bench_center_update_cycles,30
dru_4k120,bench_lanes,4
dru_4k120,bench_tile_cycles,4384
dru_4k120,cell_area_um2,20437
dru_4k120,core_area_um2,70253.1
dru_4k120,die_area_um2,72723.3
dru_4k120,excepted_endpoints,3040
dru_4k120,exceptions,28
dru_4k120,hold_slack_ns,0.00717
dru_4k120,max_delays_ns,10.8417
dru_4k120,period_ns,0.8417
dru_4k120,power_mw,198.224
dru_4k120,setup_slack_ns,0.031727
dru_4k120,synth_cells,115392
dru_4k120,tile_lane_cycles,17536
dru_4k120,timed_endpoints,213798
dru_4k120,wire_length_um,1.14861e+06
dru_4k120_eco1,bench_bist_cycles,5160
dru_4k120_eco1,bench_center_update_cycles,30
dru_4k120_eco1,bench_lanes,4
dru_4k120_eco1,bench_tile_cycles,4384
dru_4k120_eco1,cell_area_um2,20062.3
dru_4k120_eco1,core_area_um2,70253.1
dru_4k120_eco1,die_area_um2,72723.3
dru_4k120_eco1,excepted_endpoints,3040
dru_4k120_eco1,exceptions,28
dru_4k120_eco1,hold_slack_ns,0.008116
dru_4k120_eco1,max_delays_ns,10.8417
dru_4k120_eco1,period_ns,0.8417
dru_4k120_eco1,power_mw,196.507
dru_4k120_eco1,setup_slack_ns,0.028865
dru_4k120_eco1,synth_cells,113397
dru_4k120_eco1,tile_lane_cycles,17536
dru_4k120_eco1,timed_endpoints,212788
dru_4k120_eco1,wire_length_um,1.12639e+06
dru_eco1,bench_bist_cycles,5160
dru_eco1,bench_center_update_cycles,30
dru_eco1,bench_lanes,3
dru_eco1,bench_tile_cycles,5608
dru_eco1,cell_area_um2,18223.5
dru_eco1,core_area_um2,66558.1
dru_eco1,die_area_um2,68940.8
dru_eco1,excepted_endpoints,3000
dru_eco1,exceptions,28
dru_eco1,hold_slack_ns,0.008101
dru_eco1,max_delays_ns,10.8417
dru_eco1,period_ns,0.8417
dru_eco1,power_mw,173.057
dru_eco1,setup_slack_ns,0.046621
dru_eco1,synth_cells,104564
dru_eco1,tile_lane_cycles,16824
dru_eco1,timed_endpoints,195990
dru_eco1,wire_length_um,1.00715e+06
