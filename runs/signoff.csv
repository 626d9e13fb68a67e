name,figure,value
privas_scc,bench_cycles,50572
privas_scc,bench_pixels_per_cycle,1
privas_scc,cell_area_um2,1.039e+06
privas_scc,core_area_um2,2.78518e+06
privas_scc,die_area_um2,2.81442e+06
privas_scc,excepted_endpoints,596
privas_scc,exceptions,13
privas_scc,hold_slack_ns,0.032362
privas_scc,max_delays_ns,7.52
privas_scc,period_ns,7.52
privas_scc,power_mw,64.3872
privas_scc,setup_slack_ns,0.93448
privas_scc,synth_cells,34507
privas_scc,timed_endpoints,48700
privas_scc,wire_length_um,4.24975e+06
privas_scc_150,bench_cycles,50646
privas_scc_150,bench_pixels_per_cycle,1
privas_scc_150,cell_area_um2,1.05061e+06
privas_scc_150,core_area_um2,2.78518e+06
privas_scc_150,die_area_um2,2.81442e+06
privas_scc_150,excepted_endpoints,596
privas_scc_150,exceptions,13
privas_scc_150,hold_slack_ns,0.032207
privas_scc_150,max_delays_ns,6.66
privas_scc_150,period_ns,6.66
privas_scc_150,power_mw,74.1784
privas_scc_150,setup_slack_ns,0.527275
privas_scc_150,synth_cells,33762
privas_scc_150,timed_endpoints,48700
privas_scc_150,wire_length_um,4.00317e+06
privas_scc_eco1,bench_cycles,50572
privas_scc_eco1,bench_pixels_per_cycle,1
privas_scc_eco1,cell_area_um2,1.039e+06
privas_scc_eco1,core_area_um2,2.78518e+06
privas_scc_eco1,die_area_um2,2.81442e+06
privas_scc_eco1,excepted_endpoints,600
privas_scc_eco1,exceptions,13
privas_scc_eco1,hold_slack_ns,0.035068
privas_scc_eco1,max_delays_ns,7.52
privas_scc_eco1,period_ns,7.52
privas_scc_eco1,power_mw,64.4072
privas_scc_eco1,setup_slack_ns,0.934583
privas_scc_eco1,synth_cells,33729
privas_scc_eco1,timed_endpoints,48709
privas_scc_eco1,wire_length_um,4.253e+06
privas_scc_revb,bench_cycles,50902
privas_scc_revb,bench_pixels_per_cycle,1
privas_scc_revb,cell_area_um2,1.16528e+06
privas_scc_revb,core_area_um2,2.78518e+06
privas_scc_revb,die_area_um2,2.81442e+06
privas_scc_revb,excepted_endpoints,600
privas_scc_revb,exceptions,13
privas_scc_revb,final_utilization_pct,61.0235
privas_scc_revb,hold_slack_ns,0.033057
privas_scc_revb,max_delays_ns,7.52
privas_scc_revb,period_ns,7.52
privas_scc_revb,power_mw,68.8027
privas_scc_revb,setup_slack_ns,0.978049
privas_scc_revb,synth_cells,38723
privas_scc_revb,timed_endpoints,53120
privas_scc_revb,wire_length_um,4.33294e+06
privas_scc_revb_150,bench_cycles,51006
privas_scc_revb_150,bench_pixels_per_cycle,1
privas_scc_revb_150,cell_area_um2,1.16027e+06
privas_scc_revb_150,core_area_um2,2.78518e+06
privas_scc_revb_150,die_area_um2,2.81442e+06
privas_scc_revb_150,excepted_endpoints,600
privas_scc_revb_150,exceptions,13
privas_scc_revb_150,final_utilization_pct,60.7609
privas_scc_revb_150,hold_slack_ns,0.041467
privas_scc_revb_150,max_delays_ns,6.66
privas_scc_revb_150,period_ns,6.66
privas_scc_revb_150,power_mw,77.4342
privas_scc_revb_150,setup_slack_ns,0.301404
privas_scc_revb_150,synth_cells,38721
privas_scc_revb_150,timed_endpoints,53120
privas_scc_revb_150,wire_length_um,4.42005e+06
privas_scc_revb_eco1,bench_cycles,50902
privas_scc_revb_eco1,bench_pixels_per_cycle,1
privas_scc_revb_eco1,cell_area_um2,1.16528e+06
privas_scc_revb_eco1,core_area_um2,2.78518e+06
privas_scc_revb_eco1,die_area_um2,2.81442e+06
privas_scc_revb_eco1,excepted_endpoints,604
privas_scc_revb_eco1,exceptions,13
privas_scc_revb_eco1,final_utilization_pct,61.0235
privas_scc_revb_eco1,hold_slack_ns,0.034114
privas_scc_revb_eco1,max_delays_ns,7.52
privas_scc_revb_eco1,period_ns,7.52
privas_scc_revb_eco1,power_mw,68.8211
privas_scc_revb_eco1,setup_slack_ns,0.978049
privas_scc_revb_eco1,synth_cells,39629
privas_scc_revb_eco1,timed_endpoints,53129
privas_scc_revb_eco1,wire_length_um,4.33628e+06
privas_scc_revc,bench_cycles,50902
privas_scc_revc,bench_pixels_per_cycle,1
privas_scc_revc,cell_area_um2,1.15239e+06
privas_scc_revc,core_area_um2,2.60482e+06
privas_scc_revc,die_area_um2,2.63304e+06
privas_scc_revc,excepted_endpoints,604
privas_scc_revc,exceptions,13
privas_scc_revc,final_utilization_pct,66.6427
privas_scc_revc,hold_slack_ns,0.027388
privas_scc_revc,max_delays_ns,7.52
privas_scc_revc,period_ns,7.52
privas_scc_revc,power_mw,67.6991
privas_scc_revc,setup_slack_ns,0.646381
privas_scc_revc,synth_cells,39629
privas_scc_revc,timed_endpoints,53141
privas_scc_revc,wire_length_um,4.24566e+06
