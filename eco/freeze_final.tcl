# FREEZE ECO final layout

source flow/corners.tcl
source flow/reports.tcl
read_db $build/freeze.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_shift_mode
source $platform/setRC.tcl

# Database and DEF, before extraction
write_db $build/final.odb
write_def $build/final.def

# Netlist without taps and fill
# The physical cells have no Liberty view, so they are named by their masters.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical $master
        }
    }
}
write_verilog -remove_cells $physical $build/final.v

# Parasitics
# The kit has one set of extraction rules, so the one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Timing on the written parasitics at both corners
read_spef $build/final.spef
report_stage final
