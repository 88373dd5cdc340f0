name,figure,value
scd,bench_full_pair_cycles,8
scd,bench_pair_cycles,8
scd,bench_surface_pair_cycles,8
scd,cell_area_um2,8715.6
scd,core_area_um2,33710.9
scd,die_area_um2,35274.7
scd,excepted_endpoints,8
scd,exceptions,7
scd,hold_slack_ns,0.007034
scd,max_delays_ns,7.829
scd,period_ns,0.943
scd,power_mw,80.8492
scd,setup_slack_ns,0.023917
scd,synth_cells,56899
scd,timed_endpoints,47096
scd,wire_length_um,392157
scd_fast,bench_full_pair_cycles,8
scd_fast,bench_pair_cycles,8
scd_fast,bench_surface_pair_cycles,8
scd_fast,cell_area_um2,8860.83
scd_fast,core_area_um2,33710.9
scd_fast,die_area_um2,35274.7
scd_fast,excepted_endpoints,8
scd_fast,exceptions,7
scd_fast,hold_slack_ns,0.009217
scd_fast,max_delays_ns,7.499
scd_fast,period_ns,0.833
scd_fast,power_mw,91.6692
scd_fast,setup_slack_ns,0.010388
scd_fast,synth_cells,56899
scd_fast,timed_endpoints,47096
scd_fast,wire_length_um,397539
scd_fast_recovered,bench_full_pair_cycles,8
scd_fast_recovered,bench_pair_cycles,8
scd_fast_recovered,bench_surface_pair_cycles,8
scd_fast_recovered,cell_area_um2,8860.83
scd_fast_recovered,core_area_um2,33710.9
scd_fast_recovered,die_area_um2,35274.7
scd_fast_recovered,excepted_endpoints,8
scd_fast_recovered,exceptions,7
scd_fast_recovered,hold_slack_ns,0.009467
scd_fast_recovered,max_delays_ns,7.499
scd_fast_recovered,period_ns,0.833
scd_fast_recovered,power_mw,91.6119
scd_fast_recovered,setup_slack_ns,0.005655
scd_fast_recovered,synth_cells,56899
scd_fast_recovered,timed_endpoints,47096
scd_fast_recovered,wire_length_um,397539
scd_recovered,bench_full_pair_cycles,8
scd_recovered,bench_pair_cycles,8
scd_recovered,bench_surface_pair_cycles,8
scd_recovered,cell_area_um2,8715.6
scd_recovered,core_area_um2,33710.9
scd_recovered,die_area_um2,35274.7
scd_recovered,excepted_endpoints,8
scd_recovered,exceptions,7
scd_recovered,hold_slack_ns,0.007034
scd_recovered,max_delays_ns,7.829
scd_recovered,period_ns,0.943
scd_recovered,power_mw,80.7591
scd_recovered,setup_slack_ns,0.005226
scd_recovered,synth_cells,56899
scd_recovered,timed_endpoints,47096
scd_recovered,wire_length_um,392157
