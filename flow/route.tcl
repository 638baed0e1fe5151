# Felloe-EQ routing

source flow/corners.tcl
source flow/reports.tcl
source flow/flavors.tcl
source flow/repair.tcl
source flow/checks.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_shift_mode
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use $hold_buffers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Global route, which stops on overflow
global_route -guide_file $build/route.guide -congestion_report_file $reports/route_congestion.rpt \
    -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage groute

# Repair what the routes cost
global_route -start_incremental
repair_design_all_modes -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage groute_repaired

# Antennas
# The kit's LEF has no antenna rules, so this only confirms that nothing is found.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: antenna check found $antennas nets"

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires and route again
set routed_repair_rounds 3
set routed_hold_margin $hold_margin
set routed_setup_margin $setup_margin
set routed_repair_args {-skip_vt_swap}
set routed_repair_drc $reports/route_drc.rpt
source $::env(ROUTED_REPAIR_HOOK)

# Fill every row, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final timing on extracted parasitics at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
report_flavors route
write_route_checks $reports/route_checks.txt $reports/route_drc.rpt

# Save
write_db $build/route.odb
