# Felloe-EQ

Felloe-EQ is the bitline-interference equalizer of a 16-channel TLC SSD
controller. It runs on the soft-read path when a hard decode fails: it takes
the five soft-read bit-planes of a section, removes the coupling of two
neighbors on each side of every cell in 12 parallel lanes at one cell per
lane per cycle, and returns a 3-bit decision and a 4-bit reliability for
every cell to the LDPC decoder. When the decoder returns the corrected page
bits, an update pass adapts the block's coefficients and state means with a
power-of-two LMS update. It is delivered as the ASAP7 hard macro
`felloe_eq` at 1.35 GHz, with 16 SRAM macros.

<img src="doc/images/felloe_eq_routed.png" width="420" alt="Routed felloe_eq: SRAM row along the south edge, lanes above, pass-through band at the north edge">

The specification, interface, floorplan, integration notes and the design
review table are in [doc/](doc/index.rst).

## Targets and results

Layout figures come from run r10 (the layout of commit `001bda6`, rebuilt
bit for bit from an empty build folder at `6144612`) and the whole `signoff`
run on it. Bench figures come from the sign-off bench of that run.
`runs/runs.csv` has every run and `runs/r10_closure.rst` the record of the
closure work.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 22 ps setup uncertainty | 740.7 ps | met: 45 of 45 slack items in both modes at SS, TT and FF; +6.4 ps at SS by the router | r10 |
| Hold at SS and FF, 8 ps uncertainty | met | met in sign-off; +34.5 ps SS, +11.2 ps FF by the router | r10 |
| APB clock, scan shift | 100 MHz | met in both modes | r10 |
| Port budgets from the mean clock arrival | bp 330, cd 300, dec 300, pt 370 ps, APB 4 ns | met (slack items) | r10 |
| Clock slew at registers (TT) | 60 ps | see Status | r10 |
| Outline (die) | 1.6 : 1, 56% starting utilization, at most 55,300 um2 | 297.216 x 185.76 um, 55,211 um2, 1.600 : 1, 55.95% for the freeze netlist | r10 |
| Pin sides, pass-through order | west, east, north; bit i at one y | met on the abstract and the final DEF (`check_pin_order.py`) | r10 |
| Signal routing | M1 to M7, M8 and M9 power only | no signal wire above M7 | r10 |
| Static IR drop per rail (bump feed of the integration notes) | at most 3% | VDD 1.17% (8.2 mV), VSS 0.86% (6.0 mV), both at `u_dec4` | r10 |
| DRC, LVS, router markers | none | 0 | r10 |
| Sustained rate | at least 0.99 cells per lane per cycle | 1.00 | r10 bench |
| First output beat | at most 12 cycles after the first raw read | held by the RTL assertion in all runs | r10 bench |
| Size | about 85,000 placed instances, `LANES` 12 to 24 | `LANES` = 12: 84,684 synthesized cells, 112,259 placed cells without fill and taps | r10 |

## Status

**Not signed off.** The whole run r10 passed every check but these:

- `rtl`: 720 accumulator registers of the reduction could not be paired,
  because the RTL reader named the partial sums over the whole array. The
  RTL now loads them word by word (commit `b6d31a9`); a whole run on that
  layout is to confirm it.
- `ir` failed only on its stale pending row: both rails are met.

The open items stand in `signoff/pending`. The SRAM macros have
typical-only timing and no layout, so figures that involve them (paths
through them, power, IR drop) are estimates.

**RTL freeze** is declared at commit `bc7cb49`: `LANES` = 12, every unit at
full size. The outline is fixed by that netlist. Since then `eq_reduce` has
changed twice, for the RTL check's register pairing only.

The bench passes all twelve runs in Verilator and in the four-state
simulator, and all eight planted faults of the design review fail at least
one run (`tests/faults/README.rst`). A probe bound into the bench checks the
clock gates and the lanes' control from inside (`make probe`). Surviving
mutants are listed in `tb/README.rst`.

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts platform files
(`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout, Verilator, Python 3, and
the machine's `signoff` command, which is the project's sign-off. Synthesis,
place and route, the four-state simulator and the equivalence check are the
tools named in [tools/README.rst](tools/README.rst); every command line that
names them lives in `tools/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's spot checks, the vector and feed point generators
against their committed output, the bench, coverage and mutants through
`signoff run --only`, the bench with the probe, the four-state reset check, the flow at full size from
synthesis through detailed routing, the floorplan and routing checks, the
equivalence check of the synthesized netlist, `signoff run --early` on the
placed design and the negative tests of the project's own checks. It ends
with a line `N passed, N failed`. A step that fails while `signoff/pending`
names it (a key without a colon) is printed as a listed miss and does not
fail the run.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`final` (each saves a database under `build/felloe_eq/` and reruns only when
the content of its inputs changes), `make views` (GDS, abstract LEF, Liberty
and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order and scan
chain files, read back as the parent reads them) and `make signoff` (the
whole sign-off run with the own checks; `make signoff SIGNOFF_ARGS=--record`
records its figures in `runs/signoff.csv`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, file list `rtl/files.f` |
| `model/` | Python reference model and the vector generator |
| `tb/` | self-checking testbench, corrected SRAM models, own check benches |
| `tests/cases/` | generated vectors (do not edit) |
| `tests/faults/` | planted faults for the sign-off fault check |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan, macro, pin, grid, scan, placement, clock tree, routing and view scripts |
| `tools/` | the tool layer: synthesis script, make include, runners, versions |
| `scripts/` | own checks and the CI step runner |
| `signoff/` | sign-off configuration, locked limits, open items in `signoff/pending` |
| `runs/` | the run table and records of the runs that decided something |
| `doc/` | the documents |
