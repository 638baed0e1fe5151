include = "signoff/felloe_eq.limits.toml"
design = "design.json"

# Netlist and layout from the Makefile's stages
[files]
synth = "build/felloe_eq/synth.v"
def = "build/felloe_eq/final.def"
gds = "build/felloe_eq/final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/felloe_eq.func.sdc"]

# Scan shift, both clocks at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/felloe_eq.shift.sdc"]

# Scan flops are swapped in and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out to 0"

# Scan ports in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Bit-plane input in the shift mode
[[timing.port]]
name = "bp_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Pass-through bus in the shift mode
[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Decisions in the shift mode
[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Corrected data in the shift mode
[[timing.port]]
name = "cd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB in the shift mode
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains in the shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Core reset in the shift mode
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB reset in the shift mode
[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer with asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan drives every register's reset"

# Core flags into the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_ack", "u_apb.reg_ack", "u_apb.core_alive", "u_apb.core_ctrl_ready"]
reason = "single-bit handshake flags from clk, each through a two-flop synchronizer on pclk"

# APB requests into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_req", "u_apb.reg_req"]
reason = "single-bit request toggles from pclk, each through a two-flop synchronizer on clk"
