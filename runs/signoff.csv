name,figure,value
rxfe_lane,bench_samples_per_cycle,2
rxfe_lane,bench_update_cycles,2606
rxfe_lane,cell_area_um2,3666.84
rxfe_lane,core_area_um2,6216.91
rxfe_lane,die_area_um2,6533.24
rxfe_lane,excepted_endpoints,98
rxfe_lane,exceptions,14
rxfe_lane,hold_slack_ns,0.005707
rxfe_lane,max_delays_ns,1.28889
rxfe_lane,period_ns,0.888889
rxfe_lane,power_mw,14.8146
rxfe_lane,setup_slack_ns,0.018622
rxfe_lane,synth_cells,27506
rxfe_lane,timed_endpoints,10702
rxfe_lane,wire_length_um,96164.6
rxfe_top,bench_samples_per_cycle,2
rxfe_top,bench_update_cycles,2606
rxfe_top,cell_area_um2,4984.83
rxfe_top,core_area_um2,83395.5
rxfe_top,die_area_um2,84519.7
rxfe_top,excepted_endpoints,40
rxfe_top,exceptions,8
rxfe_top,hold_slack_ns,0.00453
rxfe_top,max_delays_ns,0.888889
rxfe_top,period_ns,0.888889
rxfe_top,power_mw,177.998
rxfe_top,setup_slack_ns,0.011864
rxfe_top,synth_cells,32205
rxfe_top,timed_endpoints,24659
rxfe_top,wire_length_um,408073
rxfe_top_eco1,bench_samples_per_cycle,2
rxfe_top_eco1,bench_update_cycles,2606
rxfe_top_eco1,cell_area_um2,4957.36
rxfe_top_eco1,core_area_um2,83395.5
rxfe_top_eco1,die_area_um2,84519.7
rxfe_top_eco1,excepted_endpoints,40
rxfe_top_eco1,exceptions,8
rxfe_top_eco1,hold_slack_ns,0.003186
rxfe_top_eco1,max_delays_ns,0.888889
rxfe_top_eco1,period_ns,0.888889
rxfe_top_eco1,power_mw,256.726
rxfe_top_eco1,setup_slack_ns,0.005684
rxfe_top_eco1,synth_cells,31633
rxfe_top_eco1,timed_endpoints,23853
rxfe_top_eco1,wire_length_um,418588
