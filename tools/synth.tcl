# Felloe-EQ synthesis

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count 8

# Read the slow corner in three flavors, macros last
# The first file sets the units (ps, fF), and the macros' own views are in ns and pF.
set cell_libs {}
foreach vt {L R SL} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
        lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty {*}$cell_libs
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Bar cells without a scan twin and the kit's congested sizes
# Flops must be DFFHQN so that the layout can swap them one for one into SDFH. Clock gates come only from the
# RTL's wrapper, and scan flops only from the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *SRAM*}

# Keep registers as written
# The equivalence and RTL checks pair registers by name, so none may be merged, inverted or dropped as constant.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

# Price leakage up
# The block allows at most 28% SLVT cells, and the default price left 28.6% at the first synthesis.
set_layout_estimate -figures {leak_price 0.1}

# Read the design
set files {}
set file_list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $file_list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {![file exists $line]} {
        set line [file join [file dirname $::env(RTL_FILE_LIST)] $line]
    }
    lappend files $line
}
close $file_list
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$files
link_design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Cut the reset pins here only
# gatesyn does not carry the test_mode case value through the reset bypass, so it would time each reset pin
# against every register under the one-period bound. The layout and sign-off keep that bound.
set_false_path -from [get_ports {rst_n presetn}]

# Build
synthesize -effort medium -stages $out/stages

# Report and write
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 -format end > $out/synth_ends.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist -flat $out/synth.v
report_results
