name,figure,value
felloe_eq,bench_cell_rate,1
felloe_eq,bench_idle_latency,30
felloe_eq,cell_area_um2,18154.4
felloe_eq,core_area_um2,53143.1
felloe_eq,die_area_um2,55210.8
felloe_eq,die_aspect,1.6
felloe_eq,excepted_endpoints,376
felloe_eq,exceptions,14
felloe_eq,hold_slack_ns,0.009165
felloe_eq,max_delays_ns,4.7407
felloe_eq,period_ns,0.7407
felloe_eq,power_mw,127.701
felloe_eq,setup_slack_ns,0.080325
felloe_eq,synth_cells,95541
felloe_eq,timed_endpoints,92770
felloe_eq,wire_length_um,1.01574e+06
felloe_eq_1g5,bench_cell_rate,1
felloe_eq_1g5,bench_idle_latency,30
felloe_eq_1g5,cell_area_um2,18154.4
felloe_eq_1g5,core_area_um2,53143.1
felloe_eq_1g5,die_area_um2,55210.8
felloe_eq_1g5,die_aspect,1.6
felloe_eq_1g5,excepted_endpoints,376
felloe_eq_1g5,exceptions,14
felloe_eq_1g5,hold_slack_ns,0.009165
felloe_eq_1g5,max_delays_ns,4.6666
felloe_eq_1g5,period_ns,0.6666
felloe_eq_1g5,power_mw,136.273
felloe_eq_1g5,setup_slack_ns,0.006225
felloe_eq_1g5,synth_cells,95541
felloe_eq_1g5,timed_endpoints,92770
felloe_eq_1g5,wire_length_um,1.01574e+06
