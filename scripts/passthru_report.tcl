# Pass-through segments of the routed layout

# Read the layout and one corner
# PASSTHRU_CORNER is SS or FF; the parasitics are that corner's hand-off view.
source flow/settings.tcl
set corner $::env(PASSTHRU_CORNER)
set views $::env(PASSTHRU_VIEWS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_def $::env(PASSTHRU_DEF)
set ::clock_tree_built 1
read_sdc $views/${design}_1g5.func.sdc
read_spef $views/${design}_$corner.spef

# Place of each stage
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach stage {west east} {
    set xs {}
    foreach inst [get_cells -hierarchical u_passthru.${stage}_*] {
        set odb_inst [sta::sta_to_db_inst $inst]
        lappend xs [expr {[[$odb_inst getBBox] xMin] / double($dbu)}]
    }
    if {![llength $xs]} {
        error "passthru: no register of the $stage stage found"
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    puts [format "passthru: %s stage, %d registers, x from %.2f to %.2f um, %.2f um from the west edge, %.2f um from the east edge" \
        $stage [llength $xs] $low $high $low [expr {[$die xMax] / double($dbu) - $high}]]
}

# Worst setup and hold of each segment
proc segment {label from to} {
    global corner
    foreach side {max min} {
        set path [lindex [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
            error "passthru: no $side path for $label"
        }
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        puts [format "passthru: %s %s %s slack %.1f ps" $corner $label $kind [get_property $path slack]]
    }
}
set west_regs [get_cells -hierarchical u_passthru.west_*]
set east_regs [get_cells -hierarchical u_passthru.east_*]
segment "input to stage 1" [get_ports {pt_in_*}] $west_regs
segment "stage 1 to stage 2" $west_regs $east_regs
segment "stage 2 to output" $east_regs [get_ports {pt_out_*}]
puts "passthru: done"
