name,figure,value
felloe_eq,bench_cell_rate,1
felloe_eq,bench_idle_latency,30
felloe_eq,cell_area_um2,15947.1
felloe_eq,core_area_um2,53143.1
felloe_eq,die_area_um2,55210.8
felloe_eq,die_aspect,1.6
felloe_eq,excepted_endpoints,360
felloe_eq,exceptions,14
felloe_eq,hold_slack_ns,0.009703
felloe_eq,max_delays_ns,4.7407
felloe_eq,period_ns,0.7407
felloe_eq,power_mw,125.37
felloe_eq,setup_slack_ns,0.015584
felloe_eq,synth_cells,85135
felloe_eq,timed_endpoints,83562
felloe_eq,wire_length_um,954799
