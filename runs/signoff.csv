name,figure,value
scd,cell_area_um2,8314
scd,core_area_um2,33625.9
scd,die_area_um2,35233.4
scd,excepted_endpoints,8
scd,exceptions,8
scd,hold_slack_ns,-0.06795
scd,max_delays_ns,7.829
scd,period_ns,0.943
scd,power_mw,77.9526
scd,setup_slack_ns,-0.073081
scd,synth_cells,54776
scd,timed_endpoints,36630
scd,wire_length_um,376115
