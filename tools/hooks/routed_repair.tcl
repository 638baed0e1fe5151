# Repair on extracted wires

# Extract, repair and route again in rounds
# The router's own routed repair keeps the fill and the existing wires, and reroutes only the nets it touches.
set_extraction_rules_file $platform/rcx_patterns.rules
set routed_repair_options {}

# Keep rounds of any gain where the stage asks to close a narrow miss
if {[info exists routed_repair_close] && $routed_repair_close} {
    lappend routed_repair_options -all_gains
}
repair_routed_timing -rounds $routed_repair_rounds -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin \
    -skip_layers -repair_args $routed_repair_args -route_args [list -output_drc $routed_repair_drc] {*}$routed_repair_options
