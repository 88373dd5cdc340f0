name,figure,value
scd,bench_pair_cycles,8
scd,cell_area_um2,8459.68
scd,core_area_um2,33710.9
scd,die_area_um2,35274.7
scd,excepted_endpoints,8
scd,exceptions,8
scd,hold_slack_ns,0.009136
scd,max_delays_ns,7.829
scd,period_ns,0.943
scd,power_mw,78.1502
scd,setup_slack_ns,0.009262
scd,synth_cells,55502
scd,timed_endpoints,36942
scd,wire_length_um,386263
scd_fast,bench_pair_cycles,8
scd_fast,cell_area_um2,8397.04
scd_fast,core_area_um2,33710.9
scd_fast,die_area_um2,35274.7
scd_fast,excepted_endpoints,8
scd_fast,exceptions,8
scd_fast,hold_slack_ns,0.007175
scd_fast,max_delays_ns,7.499
scd_fast,period_ns,0.833
scd_fast,power_mw,87.7083
scd_fast,setup_slack_ns,0.008781
scd_fast,synth_cells,55502
scd_fast,timed_endpoints,36630
scd_fast,wire_length_um,382468
scd_fast_recovered,bench_pair_cycles,8
scd_fast_recovered,cell_area_um2,8397.04
scd_fast_recovered,core_area_um2,33710.9
scd_fast_recovered,die_area_um2,35274.7
scd_fast_recovered,excepted_endpoints,8
scd_fast_recovered,exceptions,8
scd_fast_recovered,hold_slack_ns,0.007215
scd_fast_recovered,max_delays_ns,7.499
scd_fast_recovered,period_ns,0.833
scd_fast_recovered,power_mw,87.6703
scd_fast_recovered,setup_slack_ns,0.005227
scd_fast_recovered,synth_cells,55502
scd_fast_recovered,timed_endpoints,36630
scd_fast_recovered,wire_length_um,382468
scd_recovered,bench_pair_cycles,8
scd_recovered,cell_area_um2,8459.68
scd_recovered,core_area_um2,33710.9
scd_recovered,die_area_um2,35274.7
scd_recovered,excepted_endpoints,8
scd_recovered,exceptions,8
scd_recovered,hold_slack_ns,0.010031
scd_recovered,max_delays_ns,7.829
scd_recovered,period_ns,0.943
scd_recovered,power_mw,78.0649
scd_recovered,setup_slack_ns,0.0058
scd_recovered,synth_cells,55502
scd_recovered,timed_endpoints,36942
scd_recovered,wire_length_um,386263
