name,figure,value
privas_scc,bench_cycles,50572
privas_scc,bench_pixels_per_cycle,1
privas_scc,cell_area_um2,1.04175e+06
privas_scc,core_area_um2,2.78518e+06
privas_scc,die_area_um2,2.81442e+06
privas_scc,excepted_endpoints,596
privas_scc,exceptions,13
privas_scc,hold_slack_ns,0.029404
privas_scc,max_delays_ns,7.52
privas_scc,period_ns,7.52
privas_scc,power_mw,65.2271
privas_scc,setup_slack_ns,1.29725
privas_scc,synth_cells,34781
privas_scc,timed_endpoints,48350
privas_scc,wire_length_um,4.34704e+06
privas_scc_revb,bench_cycles,50902
privas_scc_revb,bench_pixels_per_cycle,1
privas_scc_revb,cell_area_um2,1.15587e+06
privas_scc_revb,core_area_um2,2.78518e+06
privas_scc_revb,die_area_um2,2.81442e+06
privas_scc_revb,excepted_endpoints,600
privas_scc_revb,exceptions,13
privas_scc_revb,final_utilization_pct,60.5304
privas_scc_revb,hold_slack_ns,0.061124
privas_scc_revb,max_delays_ns,7.52
privas_scc_revb,period_ns,7.52
privas_scc_revb,power_mw,68.8197
privas_scc_revb,setup_slack_ns,0.798594
privas_scc_revb,synth_cells,38735
privas_scc_revb,timed_endpoints,52772
privas_scc_revb,wire_length_um,4.47384e+06
