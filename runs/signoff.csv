name,figure,value
privas_scc,bench_cycles,50572
privas_scc,bench_pixels_per_cycle,1
privas_scc,cell_area_um2,1.04908e+06
privas_scc,core_area_um2,2.78518e+06
privas_scc,die_area_um2,2.81442e+06
privas_scc,excepted_endpoints,596
privas_scc,exceptions,13
privas_scc,hold_slack_ns,0.032243
privas_scc,max_delays_ns,7.52
privas_scc,period_ns,7.52
privas_scc,power_mw,65.2907
privas_scc,setup_slack_ns,0.911459
privas_scc,synth_cells,34024
privas_scc,timed_endpoints,48728
privas_scc,wire_length_um,4.23615e+06
privas_scc_150,bench_cycles,50646
privas_scc_150,bench_pixels_per_cycle,1
privas_scc_150,cell_area_um2,1.04859e+06
privas_scc_150,core_area_um2,2.78518e+06
privas_scc_150,die_area_um2,2.81442e+06
privas_scc_150,excepted_endpoints,596
privas_scc_150,exceptions,13
privas_scc_150,hold_slack_ns,0.037925
privas_scc_150,max_delays_ns,6.66
privas_scc_150,period_ns,6.66
privas_scc_150,power_mw,73.7467
privas_scc_150,setup_slack_ns,0.396083
privas_scc_150,synth_cells,34068
privas_scc_150,timed_endpoints,48728
privas_scc_150,wire_length_um,4.08033e+06
privas_scc_eco1,bench_cycles,50572
privas_scc_eco1,bench_pixels_per_cycle,1
privas_scc_eco1,cell_area_um2,1.04908e+06
privas_scc_eco1,core_area_um2,2.78518e+06
privas_scc_eco1,die_area_um2,2.81442e+06
privas_scc_eco1,excepted_endpoints,600
privas_scc_eco1,exceptions,13
privas_scc_eco1,hold_slack_ns,0.034234
privas_scc_eco1,max_delays_ns,7.52
privas_scc_eco1,period_ns,7.52
privas_scc_eco1,power_mw,65.3075
privas_scc_eco1,setup_slack_ns,0.91146
privas_scc_eco1,synth_cells,34128
privas_scc_eco1,timed_endpoints,48737
privas_scc_eco1,wire_length_um,4.23919e+06
privas_scc_revb,bench_cycles,50902
privas_scc_revb,bench_pixels_per_cycle,1
privas_scc_revb,cell_area_um2,1.16399e+06
privas_scc_revb,core_area_um2,2.78518e+06
privas_scc_revb,die_area_um2,2.81442e+06
privas_scc_revb,excepted_endpoints,600
privas_scc_revb,exceptions,13
privas_scc_revb,final_utilization_pct,60.956
privas_scc_revb,hold_slack_ns,0.031457
privas_scc_revb,max_delays_ns,7.52
privas_scc_revb,period_ns,7.52
privas_scc_revb,power_mw,68.2832
privas_scc_revb,setup_slack_ns,0.968104
privas_scc_revb,synth_cells,38842
privas_scc_revb,timed_endpoints,53148
privas_scc_revb,wire_length_um,4.50739e+06
privas_scc_revb_150,bench_cycles,51006
privas_scc_revb_150,bench_pixels_per_cycle,1
privas_scc_revb_150,cell_area_um2,1.16385e+06
privas_scc_revb_150,core_area_um2,2.78518e+06
privas_scc_revb_150,die_area_um2,2.81442e+06
privas_scc_revb_150,excepted_endpoints,600
privas_scc_revb_150,exceptions,13
privas_scc_revb_150,final_utilization_pct,60.9484
privas_scc_revb_150,hold_slack_ns,0.031015
privas_scc_revb_150,max_delays_ns,6.66
privas_scc_revb_150,period_ns,6.66
privas_scc_revb_150,power_mw,76.5614
privas_scc_revb_150,setup_slack_ns,0.373884
privas_scc_revb_150,synth_cells,38888
privas_scc_revb_150,timed_endpoints,53148
privas_scc_revb_150,wire_length_um,4.35831e+06
privas_scc_revb_eco1,bench_cycles,50902
privas_scc_revb_eco1,bench_pixels_per_cycle,1
privas_scc_revb_eco1,cell_area_um2,1.16399e+06
privas_scc_revb_eco1,core_area_um2,2.78518e+06
privas_scc_revb_eco1,die_area_um2,2.81442e+06
privas_scc_revb_eco1,excepted_endpoints,604
privas_scc_revb_eco1,exceptions,13
privas_scc_revb_eco1,final_utilization_pct,60.956
privas_scc_revb_eco1,hold_slack_ns,0.032
privas_scc_revb_eco1,max_delays_ns,7.52
privas_scc_revb_eco1,period_ns,7.52
privas_scc_revb_eco1,power_mw,68.3005
privas_scc_revb_eco1,setup_slack_ns,0.966964
privas_scc_revb_eco1,synth_cells,39006
privas_scc_revb_eco1,timed_endpoints,53157
privas_scc_revb_eco1,wire_length_um,4.50989e+06
privas_scc_revc,bench_cycles,50902
privas_scc_revc,bench_pixels_per_cycle,1
privas_scc_revc,cell_area_um2,1.15677e+06
privas_scc_revc,core_area_um2,2.60482e+06
privas_scc_revc,die_area_um2,2.63304e+06
privas_scc_revc,excepted_endpoints,604
privas_scc_revc,exceptions,13
privas_scc_revc,final_utilization_pct,66.8963
privas_scc_revc,hold_slack_ns,0.042119
privas_scc_revc,max_delays_ns,7.52
privas_scc_revc,period_ns,7.52
privas_scc_revc,power_mw,67.8772
privas_scc_revc,setup_slack_ns,0.768862
privas_scc_revc,synth_cells,39006
privas_scc_revc,timed_endpoints,53167
privas_scc_revc,wire_length_um,4.17201e+06
