name,figure,value
compounder,bench_cycles,23378
compounder,bench_updates_per_cycle,1.752
compounder,cell_area_um2,472437
compounder,core_area_um2,7.18471e+06
compounder,die_area_um2,7.30296e+06
compounder,excepted_endpoints,5400
compounder,exceptions,4
compounder,hold_slack_ns,0.099585
compounder,max_delays_ns,52.5
compounder,period_ns,12.5
compounder,power_mw,126.277
compounder,setup_slack_ns,1.78723
compounder,synth_cells,28102
compounder,timed_endpoints,38782
compounder,wire_length_um,3.60382e+06
compounder_background,bench_cycles,23376
compounder_background,bench_updates_per_cycle,1.752
compounder_background,cell_area_um2,471202
compounder_background,core_area_um2,7.1837e+06
compounder_background,die_area_um2,7.30065e+06
compounder_background,excepted_endpoints,5396
compounder_background,exceptions,4
compounder_background,hold_slack_ns,0.115022
compounder_background,max_delays_ns,52.5
compounder_background,period_ns,12.5
compounder_background,power_mw,126.741
compounder_background,setup_slack_ns,1.01018
compounder_background,synth_cells,28055
compounder_background,timed_endpoints,38770
compounder_background,wire_length_um,3.56553e+06
