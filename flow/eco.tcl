# Felloe-EQ routed ECO

source flow/corners.tcl
source flow/reports.tcl
source flow/flavors.tcl
source flow/repair.tcl
source flow/checks.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_shift_mode
source $platform/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_buffers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Judge the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco_before
set violations 0
foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
        lassign [corner_slack $scene $side] worst total failing
        incr violations $failing
    }
}
incr violations [sta::max_slew_violation_count]
incr violations [sta::max_capacitance_violation_count]
incr violations [sta::max_fanout_violation_count]
puts "eco: $violations violations before the ECO"

# Repair what is left, with the fill taken out and put back
# The routed repair rebuilds only the touched nets, so the rest of the routing stays as it was.
if {$violations > 0} {
    remove_fillers
    set routed_repair_rounds $eco_rounds
    set routed_hold_margin $eco_hold_margin
    set routed_setup_margin $eco_setup_margin
    set routed_repair_args {}

    # The misses left after routing are a few ps on a few ends, so every gain is kept.
    set routed_repair_close 1
    set routed_repair_drc $reports/eco_drc.rpt
    source $::env(ROUTED_REPAIR_HOOK)
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Report and save
report_stage eco
report_flavors eco
set drc_file $reports/route_drc.rpt
if {$violations > 0 && [file exists $reports/eco_drc.rpt]} {
    set drc_file $reports/eco_drc.rpt
}
write_route_checks $reports/eco_checks.txt $drc_file
write_db $build/eco.odb
