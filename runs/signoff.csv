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
felloe_eq_eco,bench_cell_rate,1
felloe_eq_eco,bench_idle_latency,30
felloe_eq_eco,cell_area_um2,15954.5
felloe_eq_eco,core_area_um2,53143.1
felloe_eq_eco,die_area_um2,55210.8
felloe_eq_eco,die_aspect,1.6
felloe_eq_eco,excepted_endpoints,366
felloe_eq_eco,exceptions,14
felloe_eq_eco,hold_slack_ns,0.009684
felloe_eq_eco,max_delays_ns,4.7407
felloe_eq_eco,period_ns,0.7407
felloe_eq_eco,power_mw,125.385
felloe_eq_eco,setup_slack_ns,0.015614
felloe_eq_eco,synth_cells,85091
felloe_eq_eco,timed_endpoints,83601
felloe_eq_eco,wire_length_um,955505
