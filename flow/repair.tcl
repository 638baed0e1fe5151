# Repair helpers

# Repair slew and load on the test nets as well
# Case analysis holds scan_en and test_mode in the functional mode, so repair would skip the nets behind them,
# which switch in the shift mode. The case values are lifted for this repair alone.
proc repair_design_all_modes {args} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design {*}$args
    set_case_analysis 0 $test_ports
}
