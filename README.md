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

Figures come from run r11: `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit `729043d` into an empty build folder, which rebuilt the
layout from synthesis to GDS (its final DEF is bit-identical to that of run
r10) and ran the whole `signoff` command and the own checks on it.
`runs/runs.csv` has every run, `runs/r10_closure.rst` the closure work and
`doc/release.rst` the release.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 22 ps setup uncertainty | 740.7 ps | met: 45 of 45 slack items in both modes at SS, TT and FF; +6.4 ps at SS by the router | r11 |
| Hold at SS and FF, 8 ps uncertainty | met | met in sign-off; +34.5 ps SS, +11.2 ps FF by the router | r11 |
| APB clock, scan shift | 100 MHz | met in both modes | r11 |
| Port budgets from the mean clock arrival | bp 330, cd 300, dec 300, pt 370 ps, APB 4 ns | met | r11 |
| Clock slew at registers (TT) | 60 ps | 56.7 ps at most (timing data of r10); the clocks check timed out in r11 | r10, r11 |
| Outline (die) | 1.6 : 1, 56% starting utilization, at most 55,300 um2 | 297.216 x 185.76 um, 55,211 um2, 1.600 : 1, 55.95% for the freeze netlist | r11 |
| Pin sides, pass-through order | west, east, north; bit i at one y | met on the abstract and the final DEF (`check_pin_order.py`) | r10 views |
| Signal routing | M1 to M7, M8 and M9 power only | no signal wire above M7 | r11 |
| Static IR drop per rail (bump feed of the integration notes) | at most 3% | VDD 1.17% (8.2 mV), VSS 0.86% (6.0 mV), both at `u_dec4` | r11 |
| DRC, LVS, router markers | none | 0 | r11 |
| Sustained rate | at least 0.99 cells per lane per cycle | 1.00 | r11 bench |
| First output beat | at most 12 cycles after the first raw read | held by the RTL assertion in all runs | r11 bench |
| Size | about 85,000 placed instances, `LANES` 12 to 24 | `LANES` = 12: 85,135 synthesized cells, 116,074 logic cells placed (with clock, repair and port buffers) | r11 |
| Coverage, mutants | the specification's bars | met (coverage 3 of 3, mutants 2 of 2) | r11 |

## Status

**Not signed off.** Run r11 (`make signoff` from a clean checkout of
`729043d`) ended `SIGNOFF FAIL` with 25 checks passed and four errors: the
clocks, sdc, constrained and exceptions checks share one constraint audit,
which times the 1,210 ports one at a time, and it had not finished at SS
after the default hour. Every other check passed, among them slack (45 of
45), rtl (7 of 7), ir, drc, lvs, routing, electrical, gatesim, equiv,
crossings, mutants, faults (8 of 8) and goals (die area, die aspect, cell
rate). The configuration now sets `patience = 3`; a whole run with it takes
about two and a half hours and was not made yet. `runs/r11_release_signoff.rst`
has the verdicts. The release bars (`signoff run --release`) were not run,
for the same reason, and would fail on those four checks.

The own checks of `make signoff` passed on r11 (probe, pin order, layout
figures, scan shift, four-state reset check).

The SRAM macros have typical-only timing and no layout, so figures that
involve them (paths through them, power, IR drop) are estimates.

**RTL freeze** is declared at commit `bc7cb49`: `LANES` = 12, every unit at
full size. The outline is fixed by that netlist. Since then `eq_reduce` has
changed twice, for the RTL check's register pairing only, with the same
function.

The bench passes all twelve runs in Verilator and in the four-state
simulator, and all eight planted faults of the design review fail at least
one run (`tests/faults/README.rst`). A probe bound into the bench checks the
clock gates and the lanes' control from inside (`make probe`). Surviving
mutants are listed in `tb/README.rst`.

**After the release**, commit `eb85d07` fences the two pass-through stages
next to their edges (in r11 the placer had set both in the east half of the
crossing). Its layout r12 routed with +16.8 ps of setup and +10.8 ps of hold
by the router, no marker, and passed the own checks, but no `signoff` run
has been made on it (`runs/r12_passthru_fence.rst`). The flow at `main`
builds r12; release 1.0 (tag `v1.0`) is r11.

Two mutants remain that no test of this RTL reaches (`tb/README.rst`).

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
