# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid from the rails to the M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch -offset 2.000
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts by hand
# The generated arrays put V6 and V7 cuts 34 nm apart and V8 cuts too close for the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# Their supplies run across them on M4, so the core's M5 straps over each macro connect them. Straps of the
# macros' own on M5 and M6 at 2.7 um lowered the drop by less than 1 mV and left V6 cut-spacing markers where
# a core M7 strap crosses a macro's edge, so the macros take the core grid alone.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
