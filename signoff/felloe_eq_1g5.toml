include = ["signoff/felloe_eq_1g5.limits.toml", "signoff/felloe_eq.feed.toml", "signoff/felloe_eq.common.toml"]
design = "design_1g5.json"

# Time-outs of every tool, three times the default
# The constraint audit behind the clocks, sdc, constrained and exceptions checks times each of the 1,210
# ports alone, which took more than the default hour at SS in run r11.
patience = 3

# Build folder of the layout, such as -D layout=build/other for a second layout
[vars]
layout = "build/felloe_eq"

# Netlist and layout from the Makefile's stages
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Functional mode at 1.5 GHz
[[mode]]
name = "func"
sdc = ["constraints/felloe_eq_1g5.func.sdc"]

# Scan shift, both clocks at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/felloe_eq_1g5.shift.sdc"]

# Drop-in for the 1.35 GHz macro
# The 1.5 GHz part takes the slot of release 1.3, so its die, pins and pass-through order are release 1.3's.
# The start holds release 1.3's die area, rows, pins and macros, written from its final layout.
[frozen]
start = "signoff/release_1_3_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
