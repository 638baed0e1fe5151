kind = "block"
kit = "asap7"

# Planned size, as a ceiling
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# Core clock of the 1.5 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Bit-plane input
[[timing.port]]
name = "bp_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Corrected data
[[timing.port]]
name = "cd_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Decisions
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Pass-through bus
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained rate, cells per lane per cycle
[[goal]]
figure = "bench_cell_rate"
min = 0.99

# The speed grade drops into the slot of the 1.35 GHz macro: the outline of release 1.3
# (297.216 x 185.76 um, 55,211 um2), with the same bounds as the 1.35 GHz grade.
[[goal]]
figure = "die_area_um2"
max = 55300

# Rectangle 1.6 : 1, long side west to east, within row and site rounding
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608
