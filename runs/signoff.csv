name,figure,value
felloe_eq,bench_cell_rate,1
felloe_eq,bench_idle_latency,30
felloe_eq,cell_area_um2,17154.1
felloe_eq,core_area_um2,53143.1
felloe_eq,die_area_um2,55210.8
felloe_eq,die_aspect,1.6
felloe_eq,hold_slack_ns,0.01103
felloe_eq,period_ns,0.7407
felloe_eq,power_mw,125.681
felloe_eq,setup_slack_ns,0.014565
felloe_eq,synth_cells,85135
felloe_eq,wire_length_um,952413
