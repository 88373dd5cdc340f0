name,figure,value
scd,bench_pair_cycles,8
scd,cell_area_um2,8305.39
scd,core_area_um2,33710.9
scd,die_area_um2,35274.7
scd,excepted_endpoints,8
scd,exceptions,8
scd,hold_slack_ns,0.009888
scd,max_delays_ns,7.829
scd,period_ns,0.943
scd,power_mw,77.4702
scd,setup_slack_ns,0.008208
scd,synth_cells,55502
scd,timed_endpoints,36630
scd,wire_length_um,383661
