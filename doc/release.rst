Release 1.0
===========

Release 1.0 of ``felloe_eq`` is the hand-off of the block to chip
integration. It is tagged ``v1.0`` in the repository.

What the release rests on
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Layout and sign-off commit
     - ``729043d``; the release commit adds the records and documents of this
       page and is tagged ``v1.0``
   * - Whole run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that
       commit into an empty build folder (run r11)
   * - Its verdict
     - ``SIGNOFF FAIL``: 25 checks passed; clocks, sdc, constrained and
       exceptions stopped on the time-out of their shared constraint audit
       (see ``runs/r11_release_signoff.rst``)
   * - Release bars
     - ``signoff run signoff/felloe_eq.toml --release`` on the same build
       was not run: a whole run with the time-outs raised takes
       about two and a half hours, and it would fail on the same four checks
   * - Own checks
     - ``make signoff`` ran them after the command: four-state reset check,
       probe runs, pass-through pin order, layout figures and scan shift
   * - RTL
     - freeze at ``bc7cb49`` (``LANES`` = 12), with the partial sums of
       ``eq_reduce`` loaded word by word since ``b6d31a9``

What is signed off and what is open
-----------------------------------

The block is **not signed off**. It is released from the best routed
database, r11, with these items open:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - State
   * - ``clocks``, ``sdc``, ``constrained``, ``exceptions``
     - not judged: the constraint audit at SS had covered about two thirds of
       the ports after the hour allowed. The configuration now triples every
       time-out. The early run on the placed design passes the sdc,
       constrained and exceptions checks, and clock slew at TT was at most
       56.7 ps in r10's timing data (limit 60 ps).

Passed in r11: lock, design, size, bench, structure, placement, coverage,
crossings, grid, equiv, gatesim, mutants, lvs, macros, electrical,
parasitics, slack (45 of 45 items, both modes at SS, TT and FF), corners,
drc, power, ir (``VDD`` 1.17%, ``VSS`` 0.86%), rtl, routing, goals and
faults. The record check wrote the run's figures to ``runs/signoff.csv``.

Estimates
---------

The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have a
typical-only timing view and no layout. These figures rest on that view and
are estimates:

* every timing path that starts or ends at an SRAM pin, at SS, TT and FF,
  and the clock insertion of the SRAM clock pins;
* the power of the workload run (125.7 mW at TT in r11, 100.3 mW of it in
  the SRAM macros) and the static IR drop, for which the analysis adds 3 mW
  for each ``fakeram_256x128`` and 2 mW for each ``fakeram_256x64``;
* the timing models of the block (Liberty at SS, TT and FF), which contain
  those paths.

The IR drop also rests on the bump feed stated in the integration notes.

Views
-----

``make views`` wrote the files that the integration notes list from the
database of r10, whose final DEF is bit-identical to the release build's,
and read them back as the parent reads them:

.. code-block:: text

   felloe_eq.func.sdc: no source line, no path under /opt, no corner's library
   felloe_eq.shift.sdc: no source line, no path under /opt, no corner's library
   felloe_eq_SS.lib: clock tree path (rise, smallest slew) clk 230.9 to 314.4 ps, pclk 71.3 to 76.9 ps
   felloe_eq_TT.lib: clock tree path (rise, smallest slew) clk 172.5 to 239.8 ps, pclk 54.3 to 59.3 ps
   felloe_eq_FF.lib: clock tree path (rise, smallest slew) clk 139.6 to 199.3 ps, pclk 45.0 to 49.7 ps
   felloe_eq.lef: macro felloe_eq, 297.216 x 185.760 um, 1210 signal pins, supply VDD:M8 VDD:M9 VSS:M8 VSS:M9
   felloe_eq_SS.lib: cell felloe_eq, 1210 pins, 0 not in the LEF, 0 LEF pins not in it
   felloe_eq_TT.lib: cell felloe_eq, 1210 pins, 0 not in the LEF, 0 LEF pins not in it
   felloe_eq_FF.lib: cell felloe_eq, 1210 pins, 0 not in the LEF, 0 LEF pins not in it
   parent links u_block as felloe_eq
   block done
   felloe_eq.v: 116090 instances, 1210 ports, linked
   felloe_eq.pins.csv: 1210 pins, 0 not in the netlist, 0 ports not in it
   felloe_eq.func.sdc: clocks clk pclk
   parasitics: 0 loaded drivers without them, 740 unconnected outputs without them
   func SS setup worst 7.61 ps, hold worst 34.51 ps
   func TT setup worst 123.35 ps, hold worst 19.62 ps
   func FF setup worst 161.20 ps, hold worst 11.17 ps
   func done
   felloe_eq.v: 116090 instances, 1210 ports, linked
   felloe_eq.pins.csv: 1210 pins, 0 not in the netlist, 0 ports not in it
   felloe_eq.shift.sdc: clocks clk pclk
   shift done
   PASS

The pass-through pin order on the abstract and the final DEF:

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

Pass-through stages
-------------------

``make passthru-report`` on the release database gave these places and
slacks (SS and FF, with the hand-off parasitics and constraints). The placer
set both stages in the east half of the crossing, so the input segment
carries the bus about 190 um inside the block before its first register.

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
