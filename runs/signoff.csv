name,figure,value
privas_scc,bench_cycles,50572
privas_scc,bench_pixels_per_cycle,1
privas_scc,cell_area_um2,1.04643e+06
privas_scc,core_area_um2,2.78518e+06
privas_scc,die_area_um2,2.81442e+06
privas_scc,excepted_endpoints,596
privas_scc,exceptions,13
privas_scc,hold_slack_ns,0.034482
privas_scc,max_delays_ns,7.52
privas_scc,period_ns,7.52
privas_scc,power_mw,65.2839
privas_scc,setup_slack_ns,1.22877
privas_scc,synth_cells,33892
privas_scc,timed_endpoints,48728
privas_scc,wire_length_um,4.28944e+06
privas_scc_150,bench_cycles,50646
privas_scc_150,bench_pixels_per_cycle,1
privas_scc_150,cell_area_um2,1.05117e+06
privas_scc_150,core_area_um2,2.78518e+06
privas_scc_150,die_area_um2,2.81442e+06
privas_scc_150,excepted_endpoints,596
privas_scc_150,exceptions,13
privas_scc_150,hold_slack_ns,0.045805
privas_scc_150,max_delays_ns,6.66
privas_scc_150,period_ns,6.66
privas_scc_150,power_mw,74.9758
privas_scc_150,setup_slack_ns,0.337388
privas_scc_150,synth_cells,33942
privas_scc_150,timed_endpoints,48728
privas_scc_150,wire_length_um,4.26653e+06
privas_scc_eco1,bench_cycles,50572
privas_scc_eco1,bench_pixels_per_cycle,1
privas_scc_eco1,cell_area_um2,1.04643e+06
privas_scc_eco1,core_area_um2,2.78518e+06
privas_scc_eco1,die_area_um2,2.81442e+06
privas_scc_eco1,excepted_endpoints,600
privas_scc_eco1,exceptions,13
privas_scc_eco1,hold_slack_ns,0.034445
privas_scc_eco1,max_delays_ns,7.52
privas_scc_eco1,period_ns,7.52
privas_scc_eco1,power_mw,65.3025
privas_scc_eco1,setup_slack_ns,0.434541
privas_scc_eco1,synth_cells,33952
privas_scc_eco1,timed_endpoints,48737
privas_scc_eco1,wire_length_um,4.29272e+06
privas_scc_revb,bench_cycles,50902
privas_scc_revb,bench_pixels_per_cycle,1
privas_scc_revb,cell_area_um2,1.15579e+06
privas_scc_revb,core_area_um2,2.78518e+06
privas_scc_revb,die_area_um2,2.81442e+06
privas_scc_revb,excepted_endpoints,600
privas_scc_revb,exceptions,13
privas_scc_revb,final_utilization_pct,60.5266
privas_scc_revb,hold_slack_ns,0.036328
privas_scc_revb,max_delays_ns,7.52
privas_scc_revb,period_ns,7.52
privas_scc_revb,power_mw,68.2987
privas_scc_revb,setup_slack_ns,0.974631
privas_scc_revb,synth_cells,38965
privas_scc_revb,timed_endpoints,53148
privas_scc_revb,wire_length_um,4.51575e+06
privas_scc_revb_150,bench_cycles,51006
privas_scc_revb_150,bench_pixels_per_cycle,1
privas_scc_revb_150,cell_area_um2,1.16554e+06
privas_scc_revb_150,core_area_um2,2.78518e+06
privas_scc_revb_150,die_area_um2,2.81442e+06
privas_scc_revb_150,excepted_endpoints,600
privas_scc_revb_150,exceptions,13
privas_scc_revb_150,final_utilization_pct,61.0369
privas_scc_revb_150,hold_slack_ns,0.031223
privas_scc_revb_150,max_delays_ns,6.66
privas_scc_revb_150,period_ns,6.66
privas_scc_revb_150,power_mw,77.4559
privas_scc_revb_150,setup_slack_ns,0.481355
privas_scc_revb_150,synth_cells,38903
privas_scc_revb_150,timed_endpoints,53148
privas_scc_revb_150,wire_length_um,4.56128e+06
privas_scc_revb_eco1,bench_cycles,50902
privas_scc_revb_eco1,bench_pixels_per_cycle,1
privas_scc_revb_eco1,cell_area_um2,1.15579e+06
privas_scc_revb_eco1,core_area_um2,2.78518e+06
privas_scc_revb_eco1,die_area_um2,2.81442e+06
privas_scc_revb_eco1,excepted_endpoints,604
privas_scc_revb_eco1,exceptions,13
privas_scc_revb_eco1,final_utilization_pct,60.5266
privas_scc_revb_eco1,hold_slack_ns,0.036411
privas_scc_revb_eco1,max_delays_ns,7.52
privas_scc_revb_eco1,period_ns,7.52
privas_scc_revb_eco1,power_mw,68.3163
privas_scc_revb_eco1,setup_slack_ns,0.974448
privas_scc_revb_eco1,synth_cells,38829
privas_scc_revb_eco1,timed_endpoints,53157
privas_scc_revb_eco1,wire_length_um,4.5191e+06
privas_scc_revc,bench_cycles,50902
privas_scc_revc,bench_pixels_per_cycle,1
privas_scc_revc,cell_area_um2,1.15349e+06
privas_scc_revc,core_area_um2,2.60482e+06
privas_scc_revc,die_area_um2,2.63304e+06
privas_scc_revc,excepted_endpoints,604
privas_scc_revc,exceptions,13
privas_scc_revc,final_utilization_pct,66.7068
privas_scc_revc,hold_slack_ns,0.029027
privas_scc_revc,max_delays_ns,7.52
privas_scc_revc,period_ns,7.52
privas_scc_revc,power_mw,67.4175
privas_scc_revc,setup_slack_ns,1.11083
privas_scc_revc,synth_cells,38829
privas_scc_revc,timed_endpoints,53167
privas_scc_revc,wire_length_um,4.24006e+06
