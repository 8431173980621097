name,figure,value
dru,bench_bist_cycles,5160
dru,bench_center_update_cycles,30
dru,bench_lanes,3
dru,bench_tile_cycles,5608
dru,cell_area_um2,18477.3
dru,core_area_um2,66558.1
dru,die_area_um2,68940.8
dru,excepted_endpoints,1714
dru,exceptions,23
dru,hold_slack_ns,0.008087
dru,max_delays_ns,10.8417
dru,period_ns,0.8417
dru,power_mw,173.753
dru,setup_slack_ns,0.008303
dru,synth_cells,104216
dru,tile_lane_cycles,16824
dru,timed_endpoints,147036
dru,wire_length_um,995829
