Signed-off run
==============

Run r13 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit ``9dc3701`` with an empty build folder. That commit builds the same
layout as r12 (the fenced pass-through stages of ``eb85d07``) and has an
empty ``signoff/pending``, with ``patience = 3`` in the configuration. The
flow rebuilt the layout from synthesis to GDS in 15 minutes (20:27 to
20:42, 8 threads); its final DEF is bit-identical to r12's (the same MD5).
The ``signoff`` command then ran from 20:42 to about 22:14, and the own
checks after it until 22:19.

Verdicts
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 80 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  bench        16 of 16 items passed, 133 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  placement    4 of 4 items passed, 271 s
   PASS  crossings    9 of 9 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 540 s
   PASS  gatesim      24 of 24 items passed, 857 s
   PASS  grid         7 of 7 items passed, 1075 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  lvs          7 of 7 items passed, 1428 s
   PASS  macros       11 of 11 items passed, 1798 s
   PASS  electrical   13 of 13 items passed, 1947 s
   PASS  parasitics   3 of 3 items passed, 1961 s
   PASS  slack        45 of 45 items passed, 1978 s
   PASS  corners      11 of 11 items passed, 1981 s
   PASS  power        4 of 4 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 2639 s
   PASS  ir           2 of 2 items passed, 3138 s
   PASS  routing      6 of 6 items passed, 3477 s
   PASS  rtl          7 of 7 items passed, 3660 s
   PASS  exceptions   3 of 3 items passed, 5373 s
   PASS  constrained  19 of 19 items passed, 5374 s
   PASS  clocks       16 of 16 items passed, 5374 s
   PASS  sdc          21 of 21 items passed, 5375 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 181 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS felloe_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The constraint audit that timed out in r11 ran at SS in the functional
mode from 21:14 and finished about 58 minutes later, inside the tripled
time-out; clocks, sdc,
constrained and exceptions passed with it.

Release bars
------------

``signoff run signoff/felloe_eq.toml --release`` then ran in the same
checkout on the same build, from 22:19 to 23:35, with ``runs/signoff.csv``
as r13's record check had written it (the file committed with this record).
With ``--release`` nothing may stand open, and the record check compares the
run's figures with that file:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 76 s
   PASS  size         2 of 2 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 108 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  placement    4 of 4 items passed, 178 s
   PASS  grid         7 of 7 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 308 s
   PASS  crossings    9 of 9 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 889 s
   PASS  macros       11 of 11 items passed, 974 s
   PASS  lvs          7 of 7 items passed, 1092 s
   PASS  electrical   13 of 13 items passed, 1466 s
   PASS  parasitics   3 of 3 items passed, 1466 s
   PASS  slack        45 of 45 items passed, 1473 s
   PASS  corners      11 of 11 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 1641 s
   PASS  power        4 of 4 items passed, 1744 s
   PASS  ir           2 of 2 items passed, 2181 s
   PASS  routing      6 of 6 items passed, 2466 s
   PASS  rtl          7 of 7 items passed, 2643 s
   PASS  exceptions   3 of 3 items passed, 4301 s
   PASS  constrained  19 of 19 items passed, 4302 s
   PASS  clocks       16 of 16 items passed, 4302 s
   PASS  sdc          21 of 21 items passed, 4303 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 184 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check's items, as the command wrote them to its report:

.. code-block:: text

   listed               0 figures are not in runs/signoff.csv (--record writes them)
   measured             0 recorded figures were not measured
   setup_slack_ns       0.022986, recorded as 0.022986 (within 0.0148)
   hold_slack_ns        0.010644, recorded as 0.010644 (within 0.0148)
   power_mw             126.57, recorded as 126.57 (within 2.53)
   die_area_um2         55211, recorded as 55211 (within 1.1e+03)

Own checks
----------

``make signoff`` ran the project's own checks after the command, on the same
build; each printed its verdict:

.. code-block:: text

   xcheck: PASS
   run_probe: 12 of 12 runs passed with the probe
   check_pin_order: PASS
   info clock clk: 936 port registers, insertion delay 309.0 to 323.0 ps, mean 313.0 ps
   ok   clock clk: port registers within 10.0 ps of the mean (window 30.0 ps)
   check_layout: PASS
   scan_shift: PASS (16 of 16 chains)

Items of note
-------------

From the report of the run (``report.json``), as the command printed them:

.. code-block:: text

   setup/func/SS        0.022986 ns, u_ctx.tab_a_thr[76]$_DFF_P_/QN to g_lane[9].u_lane.out_rel[1]$_DFF_P_/D
   hold/func/SS         0.033071 ns, u_passthru.east_data[173]$_DFF_P_/QN to u_passthru.east_data[174]$_DFF_P_/SI
   hold/func/FF         0.010644 ns, u_passthru.east_data[151]$_DFF_P_/QN to u_passthru.east_data[143]$_DFF_P_/SI
   output_setup/func/SS 0.11304 ns, u_egress.head_beat[3]$_DFF_P_/QN to dec_data[3]
   output_hold/func/FF  0.043808 ns, u_passthru.east_data[77]$_DFF_P_/QN to pt_out_data[77]
   slew/func/TT         30.688 ps (at most 60), u_slot_ctrl.dropped_count[13]$_SDFFE_PP0P_/CLK; 0 of 20119 pins over
   port_skew/func/SS/clk 0.0082383 ns (at most 0.037035); 0 of 976 port registers over
   drop/VDD             1.1727 % (at most 3), 8.21 mV at u_dec4.u_macro (253.952, 23.328)
   drop/VSS             0.91743 % (at most 3), 6.42 mV at output12138 (291.546, 155.52)
   power total          126.6 mW on the run test=workload, mode func, corner TT
   mutants all          90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   mutants control      75 % (at least 70), 15 of 20 caught (3 others proved equivalent)
   lines                99.021 % (at least 90), 1315 of 1328 covered
   branches             99.214 % (at least 90), 505 of 509 covered
   rtl registers        19441 of 20295 registers' next states proved equal to the RTL
   rtl random           0 differences from the RTL in 64 random runs of 20000 cycles

Notes the command printed, and what they leave open:

* ``rtl``: "not a full proof: 854 of 62820 compare points rest on 20000
  random cycles" (partial sums of lane stage 4). The check passed; those
  points are compared by simulation, not proved.
* ``drc``: the deck ran on 114 of the die's 570 windows, and 109,211 markers
  lie in 16 rules that the command does not judge for any block.
* ``lvs`` and ``drc``: the SRAM macros have no layout and are taken as their
  LEF pins; the kit has no LVS deck, so wires and vias were traced to the
  cells' pins and no device was extracted.
* ``slack`` and ``power``: paths and power that involve the SRAM macros rest
  on their typical-only views and are estimates.
* ``power``: activity comes from a simulation without cell delays, so
  glitch power is left out.
* ``mutants``: survivors 19, 20, 24, 90, 91 and 106 are killed by the probe
  run (``make probe``), which is not part of the sign-off bench; 94 and 112
  are not reached by any test (``tb/README.rst``).

The VSS worst place moved from ``u_dec4`` (r11, 0.86%) to ``output12138``
(0.92%), the output buffer of ``pt_out_data[215]`` at the east edge, next to
the 20 um strip that now holds the second pass-through stage's 272
registers. The drop there is still under a third of the limit.

Figures recorded
----------------

``runs/signoff.csv`` as the record check wrote it:

.. code-block:: text

   name,figure,value
   felloe_eq,bench_cell_rate,1
   felloe_eq,bench_idle_latency,30
   felloe_eq,cell_area_um2,17096.6
   felloe_eq,core_area_um2,53143.1
   felloe_eq,die_area_um2,55210.8
   felloe_eq,die_aspect,1.6
   felloe_eq,excepted_endpoints,360
   felloe_eq,exceptions,14
   felloe_eq,hold_slack_ns,0.010644
   felloe_eq,max_delays_ns,4.7407
   felloe_eq,period_ns,0.7407
   felloe_eq,power_mw,126.573
   felloe_eq,setup_slack_ns,0.022986
   felloe_eq,synth_cells,85135
   felloe_eq,timed_endpoints,83562
   felloe_eq,wire_length_um,963854

Hand-off views and pass-through bus
-----------------------------------

``make views`` and ``make passthru-report`` ran in the same checkout on
r13's database, while the command ran. The pin order on the abstract and the
final DEF:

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

   passthru: west stage, 272 registers, x from 12.85 to 20.79 um, 12.85 um from the west edge, 276.43 um from the east edge
   passthru: east stage, 272 registers, x from 275.08 to 283.39 um, 275.08 um from the west edge, 13.82 um from the east edge
   passthru: SS input to stage 1 setup slack 101.8 ps
   passthru: SS input to stage 1 hold slack 56.5 ps
   passthru: SS stage 1 to stage 2 setup slack 144.7 ps
   passthru: SS stage 1 to stage 2 hold slack 206.4 ps
   passthru: SS stage 2 to output setup slack 155.8 ps
   passthru: SS stage 2 to output hold slack 90.8 ps
   passthru: FF input to stage 1 setup slack 230.7 ps
   passthru: FF input to stage 1 hold slack 12.6 ps
   passthru: FF stage 1 to stage 2 setup slack 403.4 ps
   passthru: FF stage 1 to stage 2 hold slack 103.4 ps
   passthru: FF stage 2 to output setup slack 252.0 ps
   passthru: FF stage 2 to output hold slack 45.6 ps

Against release 1.0 (r11), stage 1 stands 12.9 um from the west edge in
place of 189.3 um, and the input segment's setup slack at SS rose from
35.6 ps to 101.8 ps. Hold at FF on that segment is 12.6 ps (r11: 27.8 ps),
the smallest of the six hold figures, after the 8 ps hold uncertainty of the
constraints.

The read-back of the views, as the parent reads them:

.. code-block:: text

   felloe_eq.func.sdc: no source line, no path under /opt, no corner's library
   felloe_eq.shift.sdc: no source line, no path under /opt, no corner's library
   felloe_eq_SS.lib: clock tree path (rise, smallest slew) clk 247.5 to 335.1 ps, pclk 59.4 to 64.6 ps
   felloe_eq_TT.lib: clock tree path (rise, smallest slew) clk 186.2 to 252.4 ps, pclk 45.4 to 49.6 ps
   felloe_eq_FF.lib: clock tree path (rise, smallest slew) clk 150.5 to 206.4 ps, pclk 37.6 to 41.0 ps
   felloe_eq.lef: macro felloe_eq, 297.216 x 185.760 um, 1210 signal pins, supply VDD:M8 VDD:M9 VSS:M8 VSS:M9
   felloe_eq_SS.lib: cell felloe_eq, 1210 pins, 0 not in the LEF, 0 LEF pins not in it
   felloe_eq_TT.lib: cell felloe_eq, 1210 pins, 0 not in the LEF, 0 LEF pins not in it
   felloe_eq_FF.lib: cell felloe_eq, 1210 pins, 0 not in the LEF, 0 LEF pins not in it
   parent links u_block as felloe_eq
   block done
   felloe_eq.v: 114204 instances, 1210 ports, linked
   felloe_eq.pins.csv: 1210 pins, 0 not in the netlist, 0 ports not in it
   felloe_eq.func.sdc: clocks clk pclk
   parasitics: 0 loaded drivers without them, 691 unconnected outputs without them
   func SS setup worst 17.21 ps, hold worst 33.73 ps
   func TT setup worst 162.75 ps, hold worst 19.32 ps
   func FF setup worst 215.91 ps, hold worst 10.79 ps
   func done
   felloe_eq.v: 114204 instances, 1210 ports, linked
   felloe_eq.pins.csv: 1210 pins, 0 not in the netlist, 0 ports not in it
   felloe_eq.shift.sdc: clocks clk pclk
   shift done
   PASS
