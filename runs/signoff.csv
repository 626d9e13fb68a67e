name,figure,value
privas_scc,bench_cycles,50572
privas_scc,bench_pixels_per_cycle,1
privas_scc,cell_area_um2,1.04781e+06
privas_scc,core_area_um2,2.78518e+06
privas_scc,die_area_um2,2.81442e+06
privas_scc,excepted_endpoints,596
privas_scc,exceptions,13
privas_scc,hold_slack_ns,0.112289
privas_scc,max_delays_ns,7.52
privas_scc,period_ns,7.52
privas_scc,power_mw,73.7782
privas_scc,setup_slack_ns,0.473299
privas_scc,synth_cells,33606
privas_scc,timed_endpoints,47851
privas_scc,wire_length_um,4.07191e+06
