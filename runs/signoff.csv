name,figure,value
smw,bench_cycles,3442
smw,bench_drain_bound_lines_per_cycle,0.754
smw,bench_drain_occupancy_pct,90.4
smw,bench_hazard_decision_cycles,3
smw,bench_throughput_pct,100
smw,cell_area_um2,12652.9
smw,core_area_um2,28786.4
smw,die_area_um2,30284.3
smw,die_aspect,1.30042
smw,excepted_endpoints,166
smw,exceptions,10
smw,hold_slack_ns,0.005039
smw,max_delays_ns,0.943
smw,period_ns,0.943
smw,power_mw,54.386
smw,setup_slack_ns,0.001615
smw,synth_cells,75819
smw,timed_endpoints,82809
smw,wire_length_um,643742
