name,figure,value
scd,bench_pair_cycles,8
scd,bench_surface_pair_cycles,8
scd,cell_area_um2,8626.94
scd,core_area_um2,33710.9
scd,die_area_um2,35274.7
scd,excepted_endpoints,8
scd,exceptions,7
scd,hold_slack_ns,0.008354
scd,max_delays_ns,7.829
scd,period_ns,0.943
scd,power_mw,80.5675
scd,setup_slack_ns,0.015842
scd,synth_cells,55754
scd,timed_endpoints,47081
scd,wire_length_um,399019
scd_fast,bench_pair_cycles,8
scd_fast,bench_surface_pair_cycles,8
scd_fast,cell_area_um2,8771.27
scd_fast,core_area_um2,33710.9
scd_fast,die_area_um2,35274.7
scd_fast,excepted_endpoints,8
scd_fast,exceptions,7
scd_fast,hold_slack_ns,0.008548
scd_fast,max_delays_ns,7.499
scd_fast,period_ns,0.833
scd_fast,power_mw,91.2889
scd_fast,setup_slack_ns,0.009645
scd_fast,synth_cells,55754
scd_fast,timed_endpoints,47081
scd_fast,wire_length_um,401857
scd_fast_recovered,bench_pair_cycles,8
scd_fast_recovered,bench_surface_pair_cycles,8
scd_fast_recovered,cell_area_um2,8771.27
scd_fast_recovered,core_area_um2,33710.9
scd_fast_recovered,die_area_um2,35274.7
scd_fast_recovered,excepted_endpoints,8
scd_fast_recovered,exceptions,7
scd_fast_recovered,hold_slack_ns,0.008617
scd_fast_recovered,max_delays_ns,7.499
scd_fast_recovered,period_ns,0.833
scd_fast_recovered,power_mw,91.2319
scd_fast_recovered,setup_slack_ns,0.005326
scd_fast_recovered,synth_cells,55754
scd_fast_recovered,timed_endpoints,47081
scd_fast_recovered,wire_length_um,401857
scd_recovered,bench_pair_cycles,8
scd_recovered,bench_surface_pair_cycles,8
scd_recovered,cell_area_um2,8626.94
scd_recovered,core_area_um2,33710.9
scd_recovered,die_area_um2,35274.7
scd_recovered,excepted_endpoints,8
scd_recovered,exceptions,7
scd_recovered,hold_slack_ns,0.008354
scd_recovered,max_delays_ns,7.829
scd_recovered,period_ns,0.943
scd_recovered,power_mw,80.4718
scd_recovered,setup_slack_ns,0.005056
scd_recovered,synth_cells,55754
scd_recovered,timed_endpoints,47081
scd_recovered,wire_length_um,399019
