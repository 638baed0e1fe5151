# Felloe-EQ

Felloe-EQ is the bitline-interference equalizer of a 16-channel TLC SSD
controller. It runs on the soft-read path when a hard decode fails: it takes
the five soft-read bit-planes of a section, removes the coupling of two
neighbors on each side of every cell in 12 parallel lanes at one cell per
lane per cycle, and returns a 3-bit decision and a 4-bit reliability for
every cell to the LDPC decoder. When the decoder returns the corrected page
bits, an update pass adapts the block's coefficients and state means with a
power-of-two LMS update; `CTRL.FREEZE` stops the adaptation. It is delivered
as the ASAP7 hard macro `felloe_eq` with 16 SRAM macros, in two speed
grades from one layout: 1.5 GHz and the requirements' 1.35 GHz.

<img src="doc/images/felloe_eq_routed.png" width="420" alt="Routed felloe_eq: SRAM row along the south edge, lanes above, pass-through band at the north edge">

The picture shows the routed layout of releases 1.6 and 1.5 (layout r21, rebuilt in run r22).

The specification, interface, floorplan, speed grades, integration notes
and the design review table are in [doc/](doc/index.rst).

## Targets and results

Release 1.6 mends the RTL assertion on the first output beat's latency,
which failed on legal input in release 1.5. The assertion is not
synthesized: the netlist is release 1.5's byte for byte, both equivalence
checks prove layout r21's netlists equal to the mended RTL, and release 1.6
keeps release 1.5's layout in the same slot (the same die, pins and
pass-through bit order). The layout is closed at 1.5 GHz, and both grades'
limits judge it. Figures come from run r22 (`runs/r22_release_1_6.rst`):
one `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
`fbba602` into an empty build folder, which rebuilt layout r21 (the same
final DEF) and signed it off at both grades. Release 1.5's figures are
those of run r21 (`runs/r21_release_1_5.rst`). `runs/runs.csv` has every
run, `doc/release.rst` the releases.

| Target | Required | 1.5 GHz (`felloe_eq_1g5`) | 1.35 GHz (`felloe_eq`) | Release 1.5 (1.5 GHz) |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 22 ps setup uncertainty | 666.6 ps at 1.5 GHz, 740.7 ps at 1.35 GHz | met: 45 of 45 slack items, both modes at SS, TT and FF; worst setup +6.2 ps at SS (pass-through input) | met: 45 of 45 slack items; worst setup +80.3 ps at SS | the same |
| Hold, 8 ps uncertainty | met at every corner | worst +9.2 ps (func and shift, FF), +27.8 ps (SS) | the same layout and tree | the same |
| APB clock, scan shift | 100 MHz | met | met | met |
| Port budgets from the mean clock arrival | bp 330, cd 300, dec 300, pt 370 ps, APB 4 ns | met; port registers within 11.9 ps of the mean arrival at SS | the same tree | the same |
| Clock slew at registers (TT) | 60 ps | 27.3 ps | the same tree | the same |
| Outline (die) | 1.6 : 1, at most 55,300 um2; release 1.3's | 297.216 x 185.76 um, 55,211 um2; frozen check: 0 changes to outline, ports, pins, pin order against release 1.3 | the same layout | the same |
| Signal routing | M1 to M7, M8 and M9 power only | no signal wire above M7 | the same layout | the same |
| Static IR drop per rail (bump feed of the integration notes) | at most 3% | VDD 1.26% (8.8 mV, at `u_dec4`), VSS 1.03% (7.2 mV) | VDD 1.18% (8.2 mV), VSS 0.93% (6.5 mV) | the same |
| DRC, LVS, router markers | none | 0 | the same layout | the same |
| SLVT cells | at most 28% of the cells | 20.5% (23,835 of 116,531, the layout check's count) | the same layout | the same |
| Sustained rate | at least 0.99 cells per lane per cycle | 1.00 in every run that measures it | 1.00 | the same |
| First output beat | at most 12 cycles after the first raw read | held in all runs by the RTL assertion, which applies where at most 12 beats lie ahead of the first beat and no beat is held back at the port from the read on; `latency_backlog` meets exactly 12 cycles | the same RTL | the assertion failed on legal input, which no run reached |
| Size | about 85,000 placed instances, `LANES` 12 to 24 | `LANES` = 12: 95,541 synthesized cells, 116,531 placed (with clock, repair, hold, port buffers and 198 spare cells and ties; without taps and fill) | the same layout | the same |
| Spare cells | for metal-only changes | 18 groups of 10 with a tie cell each | the same layout | the same |
| Power, workload run at TT | no bar | 136.27 mW, of which 106.7 mW in the SRAM macros (estimate) | 127.70 mW, of which 100.3 mW in the SRAM macros (estimate) | the same |
| Coverage, mutants, planted faults | the specification's bars | lines 99.4%, branches 99.4%, mutants 90% (control 75%); 17 of 17 planted faults caught | the same RTL and bench | the same |

## Status

**Release 1.6 is signed off at both grades** (tag `v1.6`, run r22,
`runs/r22_release_1_6.rst`, figures above). `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of `fbba602` into an empty
build folder rebuilt the layout from committed files (final DEF MD5
`a819fae4...`, layout r21's) and ended `SIGNOFF PASS felloe_eq_1g5: 31
passed; not applicable: antenna, rebuilt, levels` (record 18 of 18, 17 of 17
planted faults), the own checks passed, and it ended `SIGNOFF PASS
felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt, levels`
(record 18 of 18, 17 of 17 planted faults).
`signoff/pending` is empty.

**RTL** of release 1.6 is `cb22e26`: release 1.5's with the first-beat
latency assertion applying only where at most 12 beats lie ahead of the
first beat and no beat is held back at the port from the first raw read on.
The bench passes its twelve runs, which carry twenty-four tests, in
Verilator and in the four-state simulator at both clock periods, and a
probe bound into it checks the clock gates and the lanes' control from
inside (`make probe`). Each of the seventeen planted faults fails at least
one run (`tests/faults/README.rst`).

CI (`make ci` through `.ci/run`, clean clone of `b13eae6`, empty `HOME`,
idle machine) passed 25 of 25 steps in 798 s; its final DEF has layout
r21's MD5. Step times are in the run record.

Open, and said so in the run record: the SRAM macros have
typical-only timing and no layout, so figures that involve them (paths
through them, power, IR drop) are estimates; the rtl check compares 338 of
69,759 points by 20,000 random cycles rather than by proof; the DRC deck ran
on 114 of the die's 570 windows, which the command draws; eight mutants
survive the sign-off bench, six of which the lane probe catches
(`tb/README.rst`); the testbench has no run of a first beat winning a slot
that a claim in its window wants; no test shows the core copy of `FREEZE`
losing its reset.

Releases 1.5, 1.4, 1.3, 1.2 and 1.1 were signed off and stay buildable from their
tags (`doc/release.rst`). Release 1.0 (tag `v1.0`, layout r11) was not
signed off: its whole run stopped four checks on a time-out.

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts platform files
(`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout, Verilator, Python 3, and
the machine's `signoff` command, which is the project's sign-off. Synthesis,
place and route, the four-state simulator and the equivalence check are the
tools named in [tools/README.rst](tools/README.rst); every command line that
names them lives in `tools/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three lanes side by side. One runs the model's spot checks, the
vector and feed point generators against their committed output, the
constraints of the two grades against each other (`make grades`), the
stage hashes at the top level and in a sub-make (`make stage-hashes`), the
bench, coverage and mutants through `signoff run --only`, the bench with the
probe, the bench in the four-state simulator (`make bench-4state`) and the
four-state reset check. The second runs the flow at full size from synthesis through detailed
routing and the ECO stage that repairs its last violations, the floorplan
check, the routing check on the ECO stage's reports and the equivalence
checks of the synthesized and routed netlists. The third waits until the
second has placed the design and runs `signoff run --early` on it, then
waits for the routing check and runs the negative tests of the project's
own checks. It prints each step's time
and ends with a line `N passed, N failed`. A step that fails while `signoff/pending`
names it (a key without a colon) is printed as a listed miss and does not
fail the run.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`final` (each saves a database under `build/felloe_eq/` and reruns only when
the content of its inputs changes), `make views` (GDS, abstract LEF, Liberty
and SPEF at SS, TT and FF, netlist, SDC of each mode, pin order and scan
chain files, read back as the parent reads them) and `make signoff` (the
whole sign-off run of the layout at 1.5 GHz, the own checks, then the same
layout at 1.35 GHz; `make signoff SIGNOFF_ARGS=--record` records both
configurations' figures in `runs/signoff.csv`). The layout is built with the
1.5 GHz constraints (`constraints/felloe_eq_1g5.*.sdc`); each grade's
constraints of each mode differ only in the clock period. `make hold-report` counts the hold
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
| `constraints/` | SDC of the `func` and `shift` modes, for each speed grade |
| `flow/` | floorplan, macro, pin, grid, scan, placement, clock tree, routing and view scripts |
| `tools/` | the tool layer: synthesis script, make include, runners, versions |
| `scripts/` | own checks and the CI step runner |
| `eco/` | the logic difference of a routed netlist and a resynthesized one, for functional ECOs; not part of the build or CI (it ran in release 1.3's ECO, whose stages and patch run at tag `v1.3`, commit `ae96766`) |
| `signoff/` | sign-off configuration of each grade, locked limits, release 1.3's start layout for the drop-in check, open items in `signoff/pending` |
| `runs/` | the run table and records of the runs that decided something |
| `doc/` | the documents |
