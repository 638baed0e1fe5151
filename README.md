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

Figures come from run r13: `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit `9dc3701` into an empty build folder, which rebuilt the
layout from synthesis to GDS and ran the whole `signoff` command and the own
checks on it. It ended `SIGNOFF PASS`. `runs/r13_signoff.rst` has the run,
`runs/runs.csv` every run, `runs/r10_closure.rst` the closure work and
`doc/release.rst` the release.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 22 ps setup uncertainty | 740.7 ps | met: 45 of 45 slack items in both modes at SS, TT and FF; worst setup +23.0 ps at SS | r13 |
| Hold at SS and FF, 8 ps uncertainty | met | met: worst +33.1 ps at SS, +10.6 ps at FF | r13 |
| APB clock, scan shift | 100 MHz | met in both modes | r13 |
| Port budgets from the mean clock arrival | bp 330, cd 300, dec 300, pt 370 ps, APB 4 ns | met; port registers within 8.2 ps of the mean arrival at SS | r13 |
| Clock slew at registers (TT) | 60 ps | 30.7 ps at most | r13 |
| Outline (die) | 1.6 : 1, 56% starting utilization, at most 55,300 um2 | 297.216 x 185.76 um, 55,211 um2, 1.600 : 1, 55.95% for the freeze netlist | r13 |
| Pin sides, pass-through order | west, east, north; bit i at one y | met on the abstract and the final DEF (`check_pin_order.py`) | r13 views |
| Signal routing | M1 to M7, M8 and M9 power only | no signal wire above M7 | r13 |
| Static IR drop per rail (bump feed of the integration notes) | at most 3% | VDD 1.17% (8.2 mV) at `u_dec4`, VSS 0.92% (6.4 mV) at the east edge | r13 |
| DRC, LVS, router markers | none | 0 | r13 |
| Sustained rate | at least 0.99 cells per lane per cycle | 1.00 | r13 bench |
| First output beat | at most 12 cycles after the first raw read | held by the RTL assertion in all runs | r13 bench |
| Size | about 85,000 placed instances, `LANES` 12 to 24 | `LANES` = 12: 85,135 synthesized cells, 114,188 cells placed (with clock, repair and port buffers, without taps and fill) | r13 |
| Coverage, mutants | the specification's bars | met: lines 99.0%, branches 99.2%, mutants 90% (control 75%) | r13 |

## Status

**Signed off.** Run r13 (`make signoff SIGNOFF_ARGS=--record` from a clean
checkout of `9dc3701`) ended `SIGNOFF PASS` with 29 checks passed and five
not applicable (frozen, antenna, rebuilt, levels, record), and the own checks
of `make signoff` passed after it (four-state reset check, probe runs,
pass-through pin order, layout figures, scan shift). `signoff/pending` is
empty. The release bars (`signoff run signoff/felloe_eq.toml --release`) on
the same build then ended `SIGNOFF PASS` with 30 passed, the record check
among them comparing the run's figures with `runs/signoff.csv`. Release 1.1
(tag `v1.1`) is this layout; `doc/release.rst` is its record.

Open, and said so in the run record: the SRAM macros have typical-only
timing and no layout, so figures that involve them (paths through them,
power, IR drop) are estimates; the rtl check compares 854 of 62,820 points
by 20,000 random cycles rather than by proof; the DRC deck ran on 114 of
the die's 570 windows, which the command draws; two mutants remain that no
test of this RTL reaches (`tb/README.rst`).

**RTL freeze** is declared at commit `bc7cb49`: `LANES` = 12, every unit at
full size. The outline is fixed by that netlist. Since then `eq_reduce` has
changed twice, for the RTL check's register pairing only, with the same
function.

The bench passes all twelve runs in Verilator and in the four-state
simulator, and all eight planted faults of the design review fail at least
one run (`tests/faults/README.rst`). A probe bound into the bench checks the
clock gates and the lanes' control from inside (`make probe`).

Release 1.0 (tag `v1.0`, layout r11) was not signed off: its whole run
stopped four checks on a time-out. Layout r13 differs from it by the fenced
pass-through stages of `eb85d07` (`runs/r12_passthru_fence.rst`).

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
