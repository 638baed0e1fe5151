# Felloe-EQ views of one corner

source flow/settings.tcl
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

# Routed design, tree built, parasitics as extracted
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $build/final.spef

# Timing model of this corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"

# Abstract, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $design.lef"
}
