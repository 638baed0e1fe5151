# Tool commands for the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis, by the team's script
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, one Tcl script a stage
PNR_RUN = $(PNR) -exit -no_init

# Repair of a routed database, by the router's own step
export ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# Equivalence of the synthesized netlist with the RTL
EQUIV_RUN = bash tools/equiv.sh

# Open tools for pictures and for sign-off's own runs
OPENROAD := openroad

# Equivalence of the routed netlist with the RTL
EQUIV_FINAL_RUN = bash tools/equiv_final.sh

# KLayout merges the cells' GDS into the final layout
KLAYOUT := klayout

# Four-state check of the control outputs after reset
XCHECK_RUN = bash tools/xcheck.sh

# Testbench runs in the four-state simulator
BENCH_4STATE_RUN = bash tools/bench_4state.sh
