# Felloe-EQ layout settings

set design felloe_eq
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count 8

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {R L SL} {
    foreach group [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 2.16
set utilization 0.56
set aspect 1.6

# Macro row
# Widths in um. A channel holds the pins of the two macros that face it, a joint is two macros back to back.
set macro_end_halo 2.0
set macro_channel 10.0
set macro_joint 1.08
set macro_top_halo 2.16

# Pins
set pin_order_file flow/pin_order.csv
set pin_layer_side M4
set pin_layer_north M5

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 21.6
set m8_width 1.6
set m8_pitch 43.2
set m9_width 1.6
set m9_pitch 43.2

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# Scan
set scan_chains 16
set pclk_chain 15
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Reset synchronizer stages stay plain flops, so scan never drives a reset.
set scan_excluded {*reset_sync*}

# Placement
set place_density 0.62
set place_seed 1
set vt_swap_slack 60
