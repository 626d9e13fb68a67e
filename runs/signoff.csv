name,figure,value
privas_scc,bench_cycles,50572
privas_scc,bench_pixels_per_cycle,1
privas_scc,cell_area_um2,1.02835e+06
privas_scc,core_area_um2,2.78518e+06
privas_scc,die_area_um2,2.81442e+06
privas_scc,excepted_endpoints,596
privas_scc,exceptions,13
privas_scc,hold_slack_ns,0.039192
privas_scc,max_delays_ns,7.52
privas_scc,period_ns,7.52
privas_scc,power_mw,65.0835
privas_scc,setup_slack_ns,1.06539
privas_scc,synth_cells,34507
privas_scc,timed_endpoints,48700
privas_scc,wire_length_um,4.23644e+06
privas_scc_150,bench_cycles,50646
privas_scc_150,bench_pixels_per_cycle,1
privas_scc_150,cell_area_um2,1.0324e+06
privas_scc_150,core_area_um2,2.78518e+06
privas_scc_150,die_area_um2,2.81442e+06
privas_scc_150,excepted_endpoints,598
privas_scc_150,exceptions,13
privas_scc_150,hold_slack_ns,0.030543
privas_scc_150,max_delays_ns,6.66
privas_scc_150,period_ns,6.66
privas_scc_150,power_mw,73.8682
privas_scc_150,setup_slack_ns,0.360032
privas_scc_150,synth_cells,33762
privas_scc_150,timed_endpoints,48701
privas_scc_150,wire_length_um,4.1619e+06
privas_scc_revb,bench_cycles,50902
privas_scc_revb,bench_pixels_per_cycle,1
privas_scc_revb,cell_area_um2,1.14975e+06
privas_scc_revb,core_area_um2,2.78518e+06
privas_scc_revb,die_area_um2,2.81442e+06
privas_scc_revb,excepted_endpoints,600
privas_scc_revb,exceptions,13
privas_scc_revb,final_utilization_pct,60.2099
privas_scc_revb,hold_slack_ns,0.033243
privas_scc_revb,max_delays_ns,7.52
privas_scc_revb,period_ns,7.52
privas_scc_revb,power_mw,68.2036
privas_scc_revb,setup_slack_ns,1.19763
privas_scc_revb,synth_cells,38723
privas_scc_revb,timed_endpoints,53120
privas_scc_revb,wire_length_um,4.31427e+06
privas_scc_revb_150,bench_cycles,51006
privas_scc_revb_150,bench_pixels_per_cycle,1
privas_scc_revb_150,cell_area_um2,1.14918e+06
privas_scc_revb_150,core_area_um2,2.78518e+06
privas_scc_revb_150,die_area_um2,2.81442e+06
privas_scc_revb_150,excepted_endpoints,600
privas_scc_revb_150,exceptions,13
privas_scc_revb_150,final_utilization_pct,60.1804
privas_scc_revb_150,hold_slack_ns,0.034824
privas_scc_revb_150,max_delays_ns,6.66
privas_scc_revb_150,period_ns,6.66
privas_scc_revb_150,power_mw,77.2218
privas_scc_revb_150,setup_slack_ns,0.377886
privas_scc_revb_150,synth_cells,38721
privas_scc_revb_150,timed_endpoints,53120
privas_scc_revb_150,wire_length_um,4.40738e+06
