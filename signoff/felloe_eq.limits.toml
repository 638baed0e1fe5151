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

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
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
