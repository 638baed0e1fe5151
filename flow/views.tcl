# Felloe-EQ views of one corner

source flow/settings.tcl
set_thread_count 4
set corner $::env(VIEW_CORNER)
set views $build/views

# Libraries of this corner alone
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}

# Routed design, tree built
read_db $build/final.odb
set ::clock_tree_built 1

# Parasitics extracted at this corner
# The kit's extraction rules hold a single model (index 0), so every corner is extracted with that model.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
puts "views: wrote ${design}_$corner.spef"

# Constraints without the port drivers
# The parasitics are read again after the constraints, because a load set after them is timed wrongly until then.
read_sdc $::env(VIEW_SDC)
read_spef $views/${design}_$corner.spef

# Timing model of this corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"
