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

# Cell libraries of one corner (SS, TT or FF) in the three flavors
proc corner_libs {corner} {
    global platform
    set libs {}
    foreach vt {R L SL} {
        foreach group [list INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                           AO_${vt}VT_${corner}_nldm_211120.lib.gz OA_${vt}VT_${corner}_nldm_211120.lib.gz \
                           SEQ_${vt}VT_${corner}_nldm_220123.lib] {
            lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    return $libs
}
set slow_libs [corner_libs SS]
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
set macro_stack_gap 0.270

# Pins
set pin_order_file flow/pin_order.csv
set pin_layer_side M4
set pin_layer_north M5

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# The first routed layout dropped 23.7% on VDD when fed at bump points, with M5 and M6 at twice the
# platform's pitch and thin straps on M8 and M9. Those pitches are halved, M8 and M9 take their widest straps
# (2.0 um) at the closest pitch that pdngen allows for them (8.0 um).
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 2.0
set m8_spacing 2.0
set m8_pitch 8.0
set m9_width 2.0
set m9_spacing 2.0
set m9_pitch 8.0
set top_offset 5.0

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
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.62
# Pass-through stages: fence width at each edge and depth of the pin band below the core's top, in um
set passthru_fence 20.0
set passthru_band 27.6
set place_seed 1
set vt_swap_slack 60

# Spare cells
# A group stands beside each lane, the slot controller, each context bank and the APB logic. Its inputs are
# tied low by a tie cell of its own, which is not counted in spare_count.
set spare_prefix spare_
set spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 INVx2 INVx2 BUFx2 SDFHx1}
set spare_flavor _ASAP7_75t_R
set spare_tie TIELOx1
set spare_count 180

# Clock tree
# Clock wires are estimated on M5, which the tree's upper levels take, rather than at the platform's mixed value.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
# Sign-off allows 60 ps of clock slew at TT, and the tree is built at SS, where edges are slower.
set clock_sink_slew 60
set macro_clock_buffer BUFx8_ASAP7_75t_L
# Hold repair aims 3 ps past the 8 ps uncertainty. In r13 the routed hold at FF was within 1 ps of the global
# route estimate that hold repair works on, and sign-off read it 0.2 ps lower still.
set hold_margin 3
# Delay cells for hold repair, barred with the other sub-unit drives in the dont-use list
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Routed repair keeps 10 ps of setup in hand. Sign-off's own extraction read setup 6 ps above the router's in r13,
# and the release aims at +10 ps in sign-off at SS.
set setup_margin 10
# Repair keeps 10% of the slew and load limits in hand, because sign-off's extraction reads some nets slower.
set slew_margin 10
set cap_margin 10
set slvt_limit 0.28

# Routing
# Each flavor's rows take their own filler, so all three are listed.
set fill_cells {}
foreach flavor {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Routed ECO
# The ECO repairs what is left on extracted wires with a little more hold margin than routing, since sign-off
# extracts its own parasitics.
set eco_rounds 2
set eco_hold_margin 5
set eco_setup_margin $setup_margin
