# Felloe-EQ floorplan

source flow/load.tcl
source $build/floorplan_size.tcl

# Read the netlist
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use

# Outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Macros, pins, taps and grid
source flow/macros.tcl
source flow/pins.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y
source flow/pdn.tcl

# Scan flops
source flow/scan_swap.tcl

# Save
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
