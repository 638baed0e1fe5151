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

Figures come from run r17: `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit `d5f8e6c` into an empty build folder, which rebuilt the
layout from synthesis to GDS and ran the whole `signoff` command and the own
checks on it. It ended `SIGNOFF PASS`. `runs/r17_hold_recovery.rst` has the
run and the hold buffer work before it, `runs/runs.csv` every run,
`runs/r13_signoff.rst` the run of release 1.1 and `doc/release.rst` the
releases.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 22 ps setup uncertainty | 740.7 ps, release 1.2 aims at +10 ps | met: 45 of 45 slack items in both modes at SS, TT and FF; worst setup +15.6 ps at SS | r17 |
| Hold at SS and FF, 8 ps uncertainty | met | met: worst +33.3 ps at SS, +9.7 ps at FF | r17 |
| APB clock, scan shift | 100 MHz | met in both modes | r17 |
| Port budgets from the mean clock arrival | bp 330, cd 300, dec 300, pt 370 ps, APB 4 ns | met; port registers within 17.2 ps of the mean arrival at SS | r17 |
| Clock slew at registers (TT) | 60 ps | 26.8 ps at most | r17 |
| Outline (die) | 1.6 : 1, 56% starting utilization, at most 55,300 um2 | 297.216 x 185.76 um, 55,211 um2, 1.600 : 1, 55.95% for the freeze netlist | r17 |
| Pin sides, pass-through order | west, east, north; bit i at one y | met on the abstract and the final DEF (`check_pin_order.py`) | r17 views |
| Signal routing | M1 to M7, M8 and M9 power only | no signal wire above M7 | r17 |
| Static IR drop per rail (bump feed of the integration notes) | at most 3% | VDD 1.17% (8.2 mV), VSS 0.86% (6.0 mV), both at `u_dec4` | r17 |
| DRC, LVS, router markers | none | 0 | r17 |
| SLVT cells | at most 28% of the cells | 23.1% (23,132 of 100,236, router's count) | r17 |
| Sustained rate | at least 0.99 cells per lane per cycle | 1.00 | r17 bench |
| First output beat | at most 12 cycles after the first raw read | held by the RTL assertion in all runs | r17 bench |
| Size | about 85,000 placed instances, `LANES` 12 to 24 | `LANES` = 12: 85,135 synthesized cells, 100,236 cells placed (with clock, repair, hold and port buffers, without taps and fill); release 1.2 aims at 103,000 at most | r17 |
| Hold buffers | release 1.2 aims at 4,000 at most | 3,104 (r13: 16,005) | r17 |
| Power, workload run at TT | lower than release 1.1 without the SRAM estimate | 125.4 mW, of which 100.3 mW in the SRAM macros (estimate); 25.1 mW without them (r13: 26.3 mW) | r17 |
| Coverage, mutants | the specification's bars | met: lines 99.0%, branches 99.2%, mutants 90% (control 75%) | r17 |

## Status

**Signed off.** Run r17 (`make signoff SIGNOFF_ARGS=--record` from a clean
checkout of `d5f8e6c`) ended `SIGNOFF PASS` with 29 checks passed and five
not applicable (frozen, antenna, rebuilt, levels, record), and the own checks
of `make signoff` passed after it (four-state reset check, probe runs,
pass-through pin order, layout figures, scan shift). `signoff/pending` is
empty. The release bars
(`signoff run signoff/felloe_eq.toml --release`) on the same build then ended
`SIGNOFF PASS` with 30 passed, the record check among them comparing the
run's figures with `runs/signoff.csv`. Release 1.2 (tag `v1.2`) is this layout;
`doc/release.rst` is its record.

Release 1.2 keeps the function, pins, outline and constraints of release
1.1 and spends far less on hold repair: 3,104 hold buffers against 16,005,
and 100,236 placed cells against 114,188. The scan chains now follow the
clock tree, so take the chain order from this release's scan chain file.
The causes and what each fix gained are in `runs/r17_hold_recovery.rst`.

Open, and said so in the run record: the SRAM macros have typical-only
timing and no layout, so figures that involve them (paths through them,
power, IR drop) are estimates; the rtl check compares 856 of 62,820 points
by 20,000 random cycles rather than by proof; the DRC deck ran on 114 of
the die's 570 windows, which the command draws; two mutants remain that no
test of this RTL reaches (`tb/README.rst`). Most of the remaining hold
buffers sit between the input ports and their first registers and on the
paths into the SRAM macros, whose minimum delays and hold times the
constraints and the SRAM views set.

**RTL freeze** is declared at commit `bc7cb49`: `LANES` = 12, every unit at
full size. The outline is fixed by that netlist. Since then `eq_reduce` has
changed twice, for the RTL check's register pairing only, with the same
function.

The bench passes all twelve runs in Verilator and in the four-state
simulator, and all eight planted faults of the design review fail at least
one run (`tests/faults/README.rst`). A probe bound into the bench checks the
clock gates and the lanes' control from inside (`make probe`).

Release 1.1 (tag `v1.1`, run r13) was signed off too and stays buildable
from its tag. Release 1.0 (tag `v1.0`, layout r11) was not signed off: its
whole run stopped four checks on a time-out.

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
records its figures in `runs/signoff.csv`). `make hold-report` counts the hold
buffers of a routed database by the pin they serve and takes the FF hold
checks of a sample of ends apart (`HOLD_REPORT_DB` = `route`, `eco` or
`final`).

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
