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

Layout figures come from run r07 (the routed layout of commit `e3f06ef`,
whose RTL is that of `bc7cb49`), timed by the router with extracted
parasitics, from r08, the second whole `signoff` run, on that layout, and
from r04, the first whole run, on an earlier grid and clock tree. Bench figures come
from the sign-off bench on `bc7cb49`. `runs/runs.csv` has every run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), 5% OCV, 22 ps setup uncertainty | 740.7 ps | met: 45 of 45 slack items in both modes at SS, TT and FF (r08); +12.3 ps by the router (r07), +20.0 ps (r04) | r08, r07, r04 |
| Hold at SS and FF, 8 ps uncertainty | met | +32.0 ps SS, +12.4 ps FF (r07); +29.7 / +11.1 ps (r04) | r07, r04 |
| APB clock, scan shift | 100 MHz | met in both modes; shift setup +3.75 ns, hold +11.1 ps | r04 |
| Port budgets from the mean clock arrival | bp 330, cd 300, dec 300, pt 370 ps, APB 4 ns | met; port register skew 8.8 ps against 37 ps | r04 |
| Clock slew at registers (TT) | 60 ps | 53.0 ps (flow's own report) | r07 |
| Outline | 1.6 : 1, 56% starting utilization | core 291.49 x 182.25 um (1.599), 56.0% at the floorplan, 63.7% final | r04 |
| Pin sides, pass-through order | west, east, north; bit i at one y | met (`check_floorplan.py`, `check_pin_order.py`) | r07 |
| Signal routing | M1 to M7, M8 and M9 power only | no signal wire above M7 | r04 |
| SLVT share | at most 28% | 21.3% | r07 |
| Static IR drop per rail | at most 3% | VDD 2.04%, VSS 4.24% (open) | r08 |
| DRC, LVS, router markers | none | 0 | r08 |
| Sustained rate | at least 0.99 cells per lane per cycle | 1.00 | bench |
| First output beat | at most 12 cycles after the first raw read | held by the RTL assertion in all runs | bench |
| Size | about 85,000 placed instances, `LANES` 12 to 24 | `LANES` = 12: 85,667 synthesized cells, 112,716 placed cells | r04 |
| Coverage | 90% lines and branches | 99.0% lines, 98.8% branches | r04 |
| Mutants | 26 of 30, 14 of 20 in control | 86.7%, 75.0% | r04 |

## Status

**Not signed off.** The second whole `signoff` run (r08, on layout r07)
passed lock, design, size, bench, structure, placement, coverage, crossings,
equiv, grid, gatesim, mutants, LVS, macros, power, electrical, parasitics,
slack (45 of 45 items, both modes, SS, TT and FF), corners, DRC and routing.
Its report for the rtl, clocks, sdc, constrained, exceptions, goals, faults
and record checks had not come in when this commit was made. The open items
stand in `signoff/pending`:

- IR drop on VSS: 4.24% (29.7 mV) at the lower decision macros in r08, where
  VDD passes at 2.04%. The next step is a macro grid over the decision
  columns.
- Clock slew at TT: 95 pins over 60 ps in r04; the tree now bounds sink slew
  (53 ps by the router in r07), not yet confirmed by a whole run.
- The RTL check: in r04, 720 accumulator registers of the reduction could not
  be paired by name; they are now listed as retimed, and the equivalence
  check of the routed netlist passes.
- `runs/signoff.csv` has no recorded row yet.
- The floorplan check (`make check`) finds 145 repair and clock buffers in
  the macro keep-outs of the placed layout. CI runs it on every landing and
  reports it as a listed miss, because `signoff/pending` names the step.

The project's own checks pass on r07: pass-through pin order, SLVT share
(21.3%), signal layers, port-register clock arrivals, the scan shift through
all 16 chains and the four-state reset check.

**RTL freeze** is declared at commit `bc7cb49`: `LANES` = 12, every unit at
full size. Later RTL changes need a reason from a report, a review or a
failing test.

The bench passes all twelve runs in Verilator and in the four-state
simulator, and all eight planted faults of the design review fail at least
one run (`tests/faults/README.rst`). Surviving mutants are listed in
`tb/README.rst`. The SRAM macros have typical-only timing and no layout, so
figures that involve them (paths through them, power, IR drop) are estimates.

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts platform files
(`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout, Verilator, Python 3, and
the machine's `signoff` command, which is the project's sign-off. Synthesis,
place and route, the four-state simulator and the equivalence check are the
tools named in [tools/README.rst](tools/README.rst); every command line that
names them lives in `tools/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's spot checks, the bench, coverage and mutants through
`signoff run --only`, the four-state reset check, the flow at full size from
synthesis through detailed routing, the floorplan and routing checks, the
equivalence check of the synthesized netlist, `signoff run --early` on the
placed design and the negative tests of the project's own checks. It ends
with a line `N passed, N failed`. A step that fails while `signoff/pending`
names it (a key without a colon) is printed as a listed miss and does not
fail the run.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`
(each saves a database under `build/felloe_eq/` and reruns only when the
content of its inputs changes), `make views` (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC of each mode, pin order) and `make signoff` (the whole
sign-off run with the own checks).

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
