name,figure,value
privas_scc,bench_cycles,50572
privas_scc,bench_pixels_per_cycle,1
privas_scc,cell_area_um2,1.02125e+06
privas_scc,core_area_um2,2.78518e+06
privas_scc,die_area_um2,2.81442e+06
privas_scc,excepted_endpoints,596
privas_scc,exceptions,13
privas_scc,hold_slack_ns,0.06191
privas_scc,max_delays_ns,7.52
privas_scc,period_ns,7.52
privas_scc,power_mw,74.6002
privas_scc,setup_slack_ns,0.747527
privas_scc,synth_cells,33606
privas_scc,timed_endpoints,47851
privas_scc,wire_length_um,4.25215e+06
privas_scc_revb,bench_cycles,50902
privas_scc_revb,bench_pixels_per_cycle,1
privas_scc_revb,cell_area_um2,1.1424e+06
privas_scc_revb,core_area_um2,2.78518e+06
privas_scc_revb,die_area_um2,2.81442e+06
privas_scc_revb,excepted_endpoints,600
privas_scc_revb,exceptions,13
privas_scc_revb,final_utilization_pct,59.8252
privas_scc_revb,hold_slack_ns,0.038664
privas_scc_revb,max_delays_ns,7.52
privas_scc_revb,period_ns,7.52
privas_scc_revb,power_mw,77.9224
privas_scc_revb,setup_slack_ns,0.57319
privas_scc_revb,synth_cells,38384
privas_scc_revb,timed_endpoints,52271
privas_scc_revb,wire_length_um,4.67024e+06
