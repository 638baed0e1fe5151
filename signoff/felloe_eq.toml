include = ["signoff/felloe_eq.limits.toml", "signoff/felloe_eq.feed.toml", "signoff/felloe_eq.common.toml"]
design = "design.json"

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

# Functional mode at 1.35 GHz
[[mode]]
name = "func"
sdc = ["constraints/felloe_eq.func.sdc"]

# Scan shift, both clocks at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/felloe_eq.shift.sdc"]
