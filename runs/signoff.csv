name,figure,value
privas_scc,bench_cycles,50572
privas_scc,bench_pixels_per_cycle,1
privas_scc,cell_area_um2,1.02959e+06
privas_scc,core_area_um2,2.78518e+06
privas_scc,die_area_um2,2.81442e+06
privas_scc,excepted_endpoints,598
privas_scc,exceptions,13
privas_scc,hold_slack_ns,0.055931
privas_scc,max_delays_ns,7.52
privas_scc,period_ns,7.52
privas_scc,power_mw,64.8422
privas_scc,setup_slack_ns,1.35898
privas_scc,synth_cells,34507
privas_scc,timed_endpoints,48701
privas_scc,wire_length_um,4.06546e+06
privas_scc_150,bench_cycles,50646
privas_scc_150,bench_pixels_per_cycle,1
privas_scc_150,cell_area_um2,1.02647e+06
privas_scc_150,core_area_um2,2.78518e+06
privas_scc_150,die_area_um2,2.81442e+06
privas_scc_150,excepted_endpoints,596
privas_scc_150,exceptions,13
privas_scc_150,hold_slack_ns,0.039116
privas_scc_150,max_delays_ns,6.66
privas_scc_150,period_ns,6.66
privas_scc_150,power_mw,72.7484
privas_scc_150,setup_slack_ns,0.334951
privas_scc_150,synth_cells,33762
privas_scc_150,timed_endpoints,48700
privas_scc_150,wire_length_um,4.16369e+06
privas_scc_revb,bench_cycles,50902
privas_scc_revb,bench_pixels_per_cycle,1
privas_scc_revb,cell_area_um2,1.14299e+06
privas_scc_revb,core_area_um2,2.78518e+06
privas_scc_revb,die_area_um2,2.81442e+06
privas_scc_revb,excepted_endpoints,600
privas_scc_revb,exceptions,13
privas_scc_revb,final_utilization_pct,59.8562
privas_scc_revb,hold_slack_ns,0.036567
privas_scc_revb,max_delays_ns,7.52
privas_scc_revb,period_ns,7.52
privas_scc_revb,power_mw,68.5029
privas_scc_revb,setup_slack_ns,1.13091
privas_scc_revb,synth_cells,38723
privas_scc_revb,timed_endpoints,53120
privas_scc_revb,wire_length_um,4.45159e+06
privas_scc_revb_150,bench_cycles,51006
privas_scc_revb_150,bench_pixels_per_cycle,1
privas_scc_revb_150,cell_area_um2,1.1499e+06
privas_scc_revb_150,core_area_um2,2.78518e+06
privas_scc_revb_150,die_area_um2,2.81442e+06
privas_scc_revb_150,excepted_endpoints,600
privas_scc_revb_150,exceptions,13
privas_scc_revb_150,final_utilization_pct,60.2179
privas_scc_revb_150,hold_slack_ns,0.036865
privas_scc_revb_150,max_delays_ns,6.66
privas_scc_revb_150,period_ns,6.66
privas_scc_revb_150,power_mw,77.8682
privas_scc_revb_150,setup_slack_ns,0.38994
privas_scc_revb_150,synth_cells,38721
privas_scc_revb_150,timed_endpoints,53120
privas_scc_revb_150,wire_length_um,4.66691e+06
