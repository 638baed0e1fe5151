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

The picture shows release 1.2's layout (run r17), which release 1.3 keeps
cell for cell apart from the ECO's 58 added and 5 removed cells.

The specification, interface, floorplan, integration notes and the design
review table are in [doc/](doc/index.rst).

## Targets and results

Release 1.3 is the routed layout of release 1.2 with one functional ECO:
`CTRL.FREEZE` stops the adaptation and `STATUS.UPDATES_PENDING` tells
firmware when the updates started before it have landed. Figures come from
run r19 (`runs/r19_release_1_3.rst`): one `make signoff`, without options,
from a clean checkout of commit `fd8dde5` into an empty build folder. It
rebuilt release 1.2's layout bit for bit, built the ECO on it, and signed
off both configurations with their own checks; the release bars then ran on
the same build. Every figure equals that of run r18
(`runs/r18_freeze_eco.rst`), which describes the ECO. `runs/runs.csv` has
every run, `doc/release.rst` the releases.

| Target | Required | Measured (ECO) | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 22 ps setup uncertainty | 740.7 ps, the ECO aims at +10 ps | met: 45 of 45 slack items in both modes at SS, TT and FF; worst setup +15.6 ps at SS (release 1.2: +15.6) | r19 |
| Hold at SS and FF, 8 ps uncertainty | met | met: worst +33.3 ps at SS, +9.7 ps at FF | r19 |
| APB clock, scan shift | 100 MHz | met in both modes | r19 |
| Port budgets from the mean clock arrival | bp 330, cd 300, dec 300, pt 370 ps, APB 4 ns | met; port registers within 17.2 ps of the mean arrival at SS | r19 |
| Clock slew at registers (TT) | 60 ps | 26.7 ps at most | r19 |
| Outline (die) | 1.6 : 1, at most 55,300 um2 | 297.216 x 185.76 um, 55,211 um2, unchanged | r19 |
| Pins, pass-through order | unchanged by the ECO | frozen pins and pin order pass; the ECO's LEF has release 1.2's pins; `check_pin_order.py` passes on its LEF and DEF | r19 |
| ECO: start cells moved, removed, added | 0, only what the difference replaces, the difference plus repair | 0 moved, 5 removed (dead after the change), 58 added (the difference: 10 registers, 43 gates, 5 inverters; no repair cell) | r19 |
| Signal routing | M1 to M7, M8 and M9 power only | no signal wire above M7 | r19 |
| Static IR drop per rail (bump feed of the integration notes) | at most 3% | VDD 1.17% (8.2 mV), VSS 0.86% (6.0 mV), both at `u_dec4` | r19 |
| DRC, LVS, router markers | none | 0 | r19 |
| SLVT cells | at most 28% of the cells | 23.1% (23,132 of 100,289, router's count) | r19 |
| Sustained rate | at least 0.99 cells per lane per cycle, also with `FREEZE` = 1 | 1.00 in every run that measures it | r19 bench |
| First output beat | at most 12 cycles after the first raw read | held by the RTL assertion in all runs | r19 bench |
| Size | about 85,000 placed instances, `LANES` 12 to 24 | `LANES` = 12: 85,091 synthesized cells, 100,289 cells placed (with clock, repair, hold and port buffers, without taps and fill) | r19 |
| Power, workload run at TT | no bar | 125.38 mW, of which 100.3 mW in the SRAM macros (estimate); release 1.2: 125.37 mW | r19 |
| Coverage, mutants | the specification's bars; mutants of the new logic killed | met: lines 99.0%, branches 99.2%, mutants 90% (control 75%); five planted faults in the new logic caught; 38 of 40 mutants of the added lines caught, the two survivors not visible at the ports (`eco/mutate_freeze.py`) | r19 |

## Status

**Release 1.3 is signed off** (tag `v1.3`, run r19, figures above): release
1.2's layout with the `FREEZE` ECO, both signed off from one clean checkout.

**On main, the `FREEZE` change is part of the sources.** The RTL, model,
vector generator, testbench, design description and documents carry
`CTRL.FREEZE` and `STATUS.UPDATES_PENDING`, and the vectors in
`tests/cases/` come from the patched generator. The ECO's patch, stages and
configuration have left main; its five planted faults stand with the
others in `tests/faults/`, and `eco/logic_diff.py` (the logic difference of
a routed netlist and a resynthesized one) stays for later changes. Releases
1.3 and 1.2 are built from their tags (`doc/release.rst`). The layout that
main builds is a new implementation from these sources and has not been
signed off yet.

Open, and said so in the run record: the SRAM macros have typical-only
timing and no layout, so figures that involve them (paths through them,
power, IR drop) are estimates; the rtl check compares 493 of 62,820 points
(release 1.2's layout) and 501 of 62,850 (release 1.3's) by 20,000 random
cycles rather than by proof; the DRC deck ran on 114 of the die's 570
windows, which the command draws; two mutants remain that no test of this
RTL reaches (`tb/README.rst`); no test shows the core copy of `FREEZE`
losing its reset, because `CTRL` is always resent before the core accepts
traffic.

**RTL freeze** of releases 1.0 to 1.3 was declared at commit `bc7cb49`:
`LANES` = 12, every unit at full size. The outline is fixed by that
netlist.

The bench passes all twelve runs in Verilator and in the four-state
simulator; its runs carry the seventeen tests of release 1.3, five of them
for `FREEZE`. Each of the thirteen planted faults (eight of the design
review, five of `FREEZE`) fails at least one run
(`tests/faults/README.rst`). A probe bound into the bench checks the clock
gates and the lanes' control from inside (`make probe`).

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

It runs two lanes side by side. One runs the model's spot checks, the
vector and feed point generators against their committed output, the
stage hashes at the top level and in a sub-make (`make stage-hashes`), the
bench, coverage and mutants through `signoff run --only`, the bench with the
probe and the four-state reset check. The other runs the flow at full size from synthesis through detailed
routing, the floorplan and routing checks, `signoff run --early` on the
placed design, the equivalence checks of the synthesized and routed
netlists, and the negative tests of the project's own checks. It prints each step's time
and ends with a line `N passed, N failed`. A step that fails while `signoff/pending`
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
| `eco/` | the logic difference of a routed netlist and a resynthesized one, for functional ECOs |
| `signoff/` | sign-off configuration, locked limits, open items in `signoff/pending` |
| `runs/` | the run table and records of the runs that decided something |
| `doc/` | the documents |
