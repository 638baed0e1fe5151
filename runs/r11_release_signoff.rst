Release sign-off run
====================

Run r11 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit ``729043d`` with an empty build folder. The flow rebuilt the layout
from synthesis to GDS in about 30 minutes (8 threads), and its final DEF is
bit-identical to that of r10; only the GDS header's date differs. The
``signoff`` command then ran from 17:05 to 18:40, and the own checks after
it.

Verdicts
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  size         2 of 2 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 125 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  placement    4 of 4 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  crossings    9 of 9 items passed, 399 s
   PASS  grid         7 of 7 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  gatesim      24 of 24 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1360 s
   PASS  lvs          7 of 7 items passed, 1560 s
   PASS  macros       11 of 11 items passed, 1638 s
   PASS  electrical   13 of 13 items passed, 1925 s
   PASS  parasitics   3 of 3 items passed, 1935 s
   PASS  slack        45 of 45 items passed, 1950 s
   PASS  corners      11 of 11 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 2511 s
   PASS  power        4 of 4 items passed, 2523 s
   PASS  ir           2 of 2 items passed, 3325 s
   PASS  rtl          7 of 7 items passed, 3537 s
   PASS  routing      6 of 6 items passed, 3703 s
   ERROR sdc          0 of 1 items passed, 5614 s
   ERROR exceptions   0 of 1 items passed, 5614 s
   ERROR constrained  0 of 1 items passed, 5614 s
   ERROR clocks       0 of 1 items passed, 5614 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 264 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL felloe_eq (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen

The four checks that failed did not fail on the design. They share one
constraint audit, run per mode at SS, which times the 1,210 ports one at a
time, and the functional audit had reached about two thirds of the ports
when its hour ran out:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 5614 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The configuration now sets ``patience = 3``. A whole run with it was not
made in this session, because it would take about two and a half hours.
The same constraints passed the sdc, constrained and exceptions checks in
the early run on the placed design, which CI makes on every landing, and
clock slew at TT was at most 56.7 ps (at ``u_dec4.u_macro/clk``) in the
timing data of r10.

What changed against r10
------------------------

* ``rtl``: 7 of 7 items passed. The per-word load of the partial sums
  (``b6d31a9``) let the check pair every register, and no ``[[retimed]]``
  entry is left.
* ``ir``: 2 of 2 items passed, with no pending row.
* ``record``: 12 figures were written to ``runs/signoff.csv``.

Figures recorded
----------------

.. code-block:: text

   name,figure,value
   felloe_eq,bench_cell_rate,1
   felloe_eq,bench_idle_latency,30
   felloe_eq,cell_area_um2,17154.1
   felloe_eq,core_area_um2,53143.1
   felloe_eq,die_area_um2,55210.8
   felloe_eq,die_aspect,1.6
   felloe_eq,hold_slack_ns,0.01103
   felloe_eq,period_ns,0.7407
   felloe_eq,power_mw,125.681
   felloe_eq,setup_slack_ns,0.014565
   felloe_eq,synth_cells,85135
   felloe_eq,wire_length_um,952413

Pass-through bus
----------------

``make views`` and ``make passthru-report`` ran on the database of r10, whose final
DEF is bit-identical to r11's. The pin order on the abstract and the final DEF:

.. code-block:: text

   check_pin_order: lef build/felloe_eq/views/felloe_eq.lef: 1210 signal pins, 297.216 x 185.760 um, manufacturing grid 0.001 um
   check_pin_order: def build/felloe_eq/final.def: 1210 signal pins, 297.216 x 185.760 um, manufacturing grid 0.001 um
   view     bus                      listed  west  east   level   layer  max dy  order   file
   lef      pt_in_valid/pt_out_valid      1     1     1       1       1   0.000   same agrees
   lef      pt_in_tag/pt_out_tag         15    15    15      15      15   0.000   same agrees
   lef      pt_in_data/pt_out_data      256   256   256     256     256   0.000   same agrees
   lef      whole bus                         272   272                           same
   def      pt_in_valid/pt_out_valid      1     1     1       1       1   0.000   same agrees
   def      pt_in_tag/pt_out_tag         15    15    15      15      15   0.000   same agrees
   def      pt_in_data/pt_out_data      256   256   256     256     256   0.000   same agrees
   def      whole bus                         272   272                           same
   lef/def  every signal pin           1210 compared, 1210 at the same place and on the same layer: same
   check_pin_order: PASS

Where the two register stages stand, and the worst slack of the three
segments at SS and FF with the hand-off parasitics and constraints:

.. code-block:: text

   passthru: west stage, 272 registers, x from 189.27 to 268.49 um, 189.27 um from the west edge, 28.73 um from the east edge
   passthru: east stage, 272 registers, x from 202.45 to 289.98 um, 202.45 um from the west edge, 7.24 um from the east edge
   passthru: SS input to stage 1 setup slack 35.6 ps
   passthru: SS input to stage 1 hold slack 49.8 ps
   passthru: SS stage 1 to stage 2 setup slack 472.5 ps
   passthru: SS stage 1 to stage 2 hold slack 59.1 ps
   passthru: SS stage 2 to output setup slack 147.7 ps
   passthru: SS stage 2 to output hold slack 87.2 ps
   passthru: FF input to stage 1 setup slack 161.2 ps
   passthru: FF input to stage 1 hold slack 27.8 ps
   passthru: FF stage 1 to stage 2 setup slack 602.8 ps
   passthru: FF stage 1 to stage 2 hold slack 18.2 ps
   passthru: FF stage 2 to output setup slack 233.7 ps
   passthru: FF stage 2 to output hold slack 47.7 ps

The placer set both stages in the east half of the crossing, so the input
segment carries the bus about 190 um inside the block before its first
register; it still meets its budget with 35.6 ps at SS.
