Hold buffer recovery (release 1.2)
==================================

Release 1.1 (run r13) carried 16,005 hold buffers, 14% of its 114,188
placed cells. A buffer on a scan path also loads its flop's output in the
functional mode, so it costs power at every toggle as well as area. This
record follows the layouts that found the causes and removed most of them,
up to run r17, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit ``d5f8e6c`` into an empty build folder.

The measurements come from ``make hold-report`` (``flow/hold_report.tcl``),
which counts hold buffers by the pin their chain ends at, classes every scan
link by where the two flops' clock paths part, and takes the terms of the FF
hold check apart for a sample of ends. r13's report is
``runs/r13_hold_report.rst``.

Causes found
------------

Scan order. The chains were stitched by location after the first global
placement, before the clock tree existed. Of r13's 20,095 flop-to-flop scan
links, 11,504 joined flops whose clock paths part two to eight nets above
the leaves, where the 5% derate on the unshared clock path costs up to
14 ps at FF and common-path pessimism removal gives back only 4 ps. A scan
link has almost no data delay, so 8,115 of those links took hold buffers
(9,389 of them), and 8,133 of the 10,147 buffer chains ended at an ``SI``
pin.

Repair margin. Hold repair aimed 10 ps above the 8 ps uncertainty. The
global route estimate was within 1 ps of the routed hold (r13: +10.0 ps
after repair on the global routes, +10.8 ps routed, +10.6 ps in sign-off),
and the FF sample found buffered scan links left with 20 to 34 ps.

No delay cells. The dont-use list bars every sub-unit drive, which also
barred the kit's delay cells (``HB1xp67`` to ``HB4xp67``). Hold repair had
only ``BUFx2`` and ``BUFx4``, and 290 chains were six or more buffers long.

Kept buffers. Placement's loop that keeps each port's buffer out of repair
also walked the supply ports, whose nets reach every cell. It kept every
buffer that the netlist held at that point (4,287 cells, 1,032 of them port
buffers and 3,255 from synthesis) away from repair. The 9,606 of the log
are those 4,287 counted once for ``VDD`` and once for ``VSS``, and the
1,032 port buffers once more for their ports.

SRAM clock. Each SRAM was hung one buffer below its leaf net, so it was
clocked one buffer after the leaf's registers, and every SRAM input needs
about 50 ps of hold (55 ps with the 10% on the macros' checks).

Fixes and what each gained
--------------------------

Each layout was routed with the flow (8 threads). Hold buffers are counted
from the routed database, cells without the macros, taps and fill, setup and
hold are the router's worst on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 40 11 11 10 10 10

   * - Layout
     - Change
     - Hold buffers
     - Cells
     - Setup SS (ps)
     - Hold FF (ps)
     - SLVT
   * - r13
     - release 1.1
     - 16,005
     - 114,188
     - +16.8
     - +10.8
     - 21.0%
   * - r14
     - chains along the clock tree, supply ports out of the kept-buffer
       loop, hold margin 3 ps, delay cells (``d9a2af2``)
     - 3,506
     - 100,515
     - +5.8
     - +11.1
     - 25.8%
   * - r15
     - r14 with 10 ps of setup in hand in the routed repair (``2b10c28``)
     - 3,506
     - 100,515
     - +9.4
     - +11.1
     - 25.8%
   * - g01
     - r15 without hold repair at the clock tree
     - 4,038 added on the global routes alone
     - not routed
     -
     -
     -
   * - g02
     - r15 with each SRAM clocked from the net above its leaf
     - 3,045
     - 100,291
     - +10.6
     - +11.1
     - not read
   * - g03
     - g02 with the scan-end fix below (``d5f8e6c``, the release layout)
     - 3,104
     - 100,236
     - +10.7
     - +11.3
     - 23.1%
   * - g04
     - g03 with a 10 ps hold margin
     - 3,089
     - 102,668
     - +10.4
     - +11.1
     - 24.1%
   * - g05
     - g03 without the delay cells
     - 5,452
     - 104,619
     - +16.6
     - +3.6
     - 26.4%

What each fix gained, read from the table and the reports:

* The scan order took the buffers on scan links from 9,389 to 46 (g03):
  18,906 of the 20,095 links now join flops on one leaf net, 962 flops
  one level up, and 227 part higher; 39 of those carry buffers. A lockup
  latch was weighed for those 227 links and a delay cell kept, because a
  latch is larger than a delay cell.
* The delay cells save 2,348 hold buffers and 4,383 cells against the same
  layout without them (g05), and no chain is longer than four.
* The 3 ps margin saves 2,432 cells and 239 um2 of cell area against 10 ps
  (g04). With delay cells the larger margin mostly takes larger cells
  rather than more of them, so the hold buffer count hardly moves.
* Clocking the SRAMs with their leaf's registers took the hold buffers at
  the SRAMs and the logic in front of them from 1,832 to 1,379, and the
  router's setup at SS from +9.4 to +10.6 ps (g02 against r15).
* Skipping hold repair at the clock tree (g01) was worse: the repair on the
  global routes then added 4,038 buffers, more than both repairs together
  in r15, so the two-step repair stays.
* The kept-buffer fix was not measured on its own; it lets repair size and
  remove the 3,255 buffers that synthesis put in.

Where the remaining holds come from
-----------------------------------

In the release layout (g03) the chains that remain start at the sources
below, traced from the first buffer of each chain through buffers and
inverters to its source (a chain that ends at two kinds of pin counts
twice):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Source and end
     - Chains
   * - input ports into their first registers (``pt_in_data`` 281,
       ``bp_data`` 151, ``cd_data`` 133, ``apb_*`` 42, tags 22,
       ``scan_in`` 10)
     - 648
   * - logic into ``u_ctx`` registers (133), the context SRAMs (293) and
       other registers
     - 579
   * - context registers (``u_ctx``) into the SRAM write data and the logic
       in front of it
     - 447
   * - register to register between neighbouring units (``u_reduce`` into
       ``u_ctx`` 91, ``u_transpose`` into ``u_slot_ctrl`` 44, others)
     - 223
   * - slot control (``u_slot_ctrl``) into the SRAM addresses
     - 119

The input ports have a minimum delay of 0 from the registers' mean clock
arrival. The capture clock path then takes the 5% late derate (about 8 ps
of a 160 ps insertion at FF), the 8 ps uncertainty and the register's hold
time, which one port buffer does not cover, so each input bit needs about
one delay cell. Clocking the port registers earlier would take the same time
from the input budgets (330 to 370 ps) and from the port skew that sign-off
bounds, so the constraints and the tree stay and the delay cells remain.
The SRAM inputs need 50 ps of hold in the macros' typical view, which no
placement removes; the clock tree change above is what could be won there.

The chain's end
---------------

The first version of the scan order (r14, r15) walked from each
``scan_out`` up to the chain's last flop through buffers and inverters and
moved the topmost pin to the new last flop. Setup repair had shared some of
those inverters between the path to ``scan_out`` and functional loads (in
chain 2 an inverter drove the scan path and four functional pins), so the
move changed the function. Run r16 (``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of ``2b10c28``) showed it:

.. code-block:: text

   ERROR power        0 of 1 items passed, 747 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL 24018 errors
   FAIL  gatesim      12 of 24 items passed, 747 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 24031 errors in
           run workload, first: pass-through output differs from its input two cycles earlier
   ERROR ir           0 of 1 items passed, 747 s

r16 was stopped there. The walk now stops at the first net with more than
one load and moves the pin on that net (``d5f8e6c``). On g03 the
equivalence check of the routed netlist with the RTL (``make equiv-final``,
``scan_en`` held at 0) ended ``EQUIVALENT`` and the scan shift passed 16 of
16 chains. r14's quick sign-off (``--only slack,electrical``: setup
+10.6 ps at SS, hold +10.8 ps at FF) was taken on the broken netlist and
counts only as a timing reading.

Sign-off
--------

Run r17 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
``d5f8e6c`` with an empty build folder, started at 04:01. The flow rebuilt
the layout from synthesis to GDS by 04:16 (8 threads, the other layouts of
this record running beside it); its final DEF is bit-identical (MD5) to
layout g03's. The ``signoff`` command ran until about 05:26 and the own
checks after it until 05:30 (89.5 minutes in all, exit 0):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 101 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  placement    4 of 4 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  grid         7 of 7 items passed, 307 s
   PASS  crossings    9 of 9 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 693 s
   PASS  macros       11 of 11 items passed, 852 s
   PASS  lvs          7 of 7 items passed, 1103 s
   PASS  parasitics   3 of 3 items passed, 1429 s
   PASS  electrical   13 of 13 items passed, 1429 s
   PASS  slack        45 of 45 items passed, 1442 s
   PASS  corners      11 of 11 items passed, 1444 s
   PASS  power        4 of 4 items passed, 1588 s
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 1790 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  routing      6 of 6 items passed, 2498 s
   PASS  rtl          7 of 7 items passed, 2742 s
   PASS  exceptions   3 of 3 items passed, 4164 s
   PASS  constrained  19 of 19 items passed, 4165 s
   PASS  clocks       16 of 16 items passed, 4166 s
   PASS  sdc          21 of 21 items passed, 4167 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 197 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS felloe_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks of ``make signoff`` passed: ``xcheck: PASS``, ``run_probe:
12 of 12 runs passed with the probe``, ``check_pin_order: PASS``,
``check_layout: PASS`` (SLVT 23,132 of 100,236 cells, 23.1%; port registers
on ``clk`` within 18.6 ps of the mean) and ``scan_shift: PASS (16 of 16
chains)``. ``runs/signoff.csv`` is that run's record output.

Items of note from the run's report:

.. code-block:: text

   setup/func/SS        0.015584 ns, u_ctx.tab_b_thr[16]$_DFF_P_/QN to g_lane[2].u_lane.out_rel[0]$_DFF_P_/D
   hold/func/SS         0.033259 ns, g_lane[3].u_lane.r_nz$_DFF_P_/QN to g_lane[3].u_lane.r_sign$_DFF_P_/SI
   hold/func/FF         0.009703 ns, pt_in_data[148] to u_passthru.west_data[148]$_DFF_P_/D
   port_skew/func/SS/clk  0.017196 ns (at most 0.037035), u_egress.head_beat[59]$_DFF_P_/CLK at 0.2849, mean 0.2677
   slew/func/TT         26.822 ps (at most 60), u_ctx.wb_old[226]$_DFF_P_/CLK
   drop/VDD             1.1726 % (at most 3), 8.21 mV at u_dec4.u_macro
   drop/VSS             0.85986 % (at most 3), 6.02 mV at u_dec4.u_macro
   power total          125.4 mW on the run test=workload, mode func, corner TT
   rtl random           0 differences from the RTL in 64 random runs of 20000 cycles
   note                 not a full proof: 856 of 62820 compare points rest on 20000 random cycles
   drc note             the deck ran on 114 of the die's 570 windows

Release bars
~~~~~~~~~~~~

``signoff run signoff/felloe_eq.toml --release`` then ran in the same
checkout on the same build, from 05:30 to 06:44, with ``runs/signoff.csv``
as r17's record check had written it (the file committed with this record):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  size         2 of 2 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 116 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  placement    4 of 4 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  crossings    9 of 9 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 700 s
   PASS  grid         7 of 7 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 856 s
   PASS  lvs          7 of 7 items passed, 1085 s
   PASS  macros       11 of 11 items passed, 1301 s
   PASS  electrical   13 of 13 items passed, 1374 s
   PASS  parasitics   3 of 3 items passed, 1379 s
   PASS  slack        45 of 45 items passed, 1388 s
   PASS  corners      11 of 11 items passed, 1391 s
   PASS  power        4 of 4 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 1747 s
   PASS  ir           2 of 2 items passed, 2239 s
   PASS  routing      6 of 6 items passed, 2531 s
   PASS  rtl          7 of 7 items passed, 2700 s
   PASS  exceptions   3 of 3 items passed, 4183 s
   PASS  constrained  19 of 19 items passed, 4184 s
   PASS  clocks       16 of 16 items passed, 4184 s
   PASS  sdc          21 of 21 items passed, 4185 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 196 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check's items, as the command wrote them to its report:

.. code-block:: text

   listed               0 figures are not in runs/signoff.csv (--record writes them)
   measured             0 recorded figures were not measured
   die_area_um2         55211, recorded as 55211 (within 1.1e+03)
   hold_slack_ns        0.009703, recorded as 0.009703 (within 0.0148)
   power_mw             125.37, recorded as 125.37 (within 2.51)
   setup_slack_ns       0.015584, recorded as 0.015584 (within 0.0148)

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - r13
     - r17
   * - Hold buffers
     - 4,000 at most
     - 16,005
     - 3,104
   * - Cells without macros, taps and fill
     - 103,000 at most
     - 114,188
     - 100,236
   * - Power, workload at TT, total
     - reported
     - 126.6 mW
     - 125.4 mW
   * - Power without the SRAM estimate
     - lower than r13
     - 26.3 mW
     - 25.1 mW
   * - Worst setup at SS (sign-off)
     - +10 ps at least
     - +23.0 ps
     - +15.6 ps
   * - Worst hold at SS, FF (sign-off, 8 ps uncertainty in)
     - 0 ps at least
     - +33.1 ps, +10.6 ps
     - +33.3 ps, +9.7 ps
   * - Slack items, both modes, SS, TT, FF
     - all met
     - 45 of 45
     - 45 of 45
   * - Clock slew at TT
     - 60 ps at most
     - 30.7 ps
     - 26.8 ps
   * - Port register skew at SS (clk)
     - 37.0 ps at most
     - 8.2 ps
     - 17.2 ps
   * - Static IR drop VDD, VSS
     - 3% at most
     - 1.17%, 0.92%
     - 1.17%, 0.86%
   * - DRC, LVS, routing
     - 0
     - 0
     - 0
   * - SLVT share (router)
     - 28% at most
     - 21.0%
     - 23.1%
   * - Cell area, wire length (sign-off)
     - reported
     - 17,097 um2, 963,854 um
     - 15,947 um2, 954,799 um
   * - Coverage lines, branches; mutants all, control
     - the specification's bars
     - 99.0%, 99.2%; 90%, 75%
     - 99.0%, 99.2%; 90%, 75%

The SLVT share is the router's count. Power is sign-off's, on the workload
run in the functional mode at TT; 100.3 mW of it in both runs is the SRAM
part, which rests on their typical views and the 3 mW or 2 mW that the
analysis adds to each macro, and is an estimate. Without it the block
draws 25.1 mW against 26.3 mW, 1.2 mW (4.6%) less. The hold buffers
themselves draw 0.31 mW in r17 against 1.27 mW in r13 (sum over the
instances in the power check's table). Setup at SS is 7.4 ps below r13's
but above the +10 ps aimed at, and the port registers on ``clk`` spread
17.2 ps from the mean arrival at SS (r13: 8.2 ps), inside the 37.0 ps
that the specification allows. Both changed with a clock tree built anew
on the new placement; that was not analysed further.

Hold report after
-----------------

``make hold-report`` on g03's final database (bit-identical to r17's final
DEF), the first part:

.. code-block:: text

   Hold repair report for felloe_eq

   database build/felloe_eq/final.odb
   parasitics SPEF build/felloe_eq/final.spef
   corner fast, mode func, min delay (hold) checks
   derates early 0.95, late 1.05 (from the constraints)
   repair margin hold_margin = 3 ps (from flow/settings.tcl), taken off the sampled slacks
   objects: 100252 cells (no taps or fill), 3104 hold buffers, 20111 scan flops, 8 plain flops, 93 clock gates, 1519 clock tree buffers, 16 macros
   fast hold endpoints timed: 41794

   Hold buffers
     3104 hold buffers in 2003 chains, 0 of them branch
     chain length (buffers): 1:1074, 2:765, 3:156, 4:8, 5:0, 6+:0
     by end pin: a chain reaching several kinds counts under each (1 chains do), and 137 chains reach some end only through a plain buffer or inverter
       kind          chains  buffers   chains direct   buffers direct
       scan_SI           50       65              46               61
       flop_D          1037     1627             984             1574
       other_input      505      842             477              811
       macro_input      412      571             359              454
       output_port        0        0               0                0
     by master:
       BUFx2_ASAP7_75t_R        11
       BUFx3_ASAP7_75t_R        35
       HB1xp67_ASAP7_75t_R    1563
       HB2xp67_ASAP7_75t_R     349
       HB3xp67_ASAP7_75t_R     365
       HB4xp67_ASAP7_75t_R     781

   Scan connections
     20111 scan inputs: 16 from a scan_in port (18 hold buffers), 20095 from a flop
     class            connections  with hold  hold buffers  other repeaters  SI slack mean  SI slack min (ps, fast)
     a_same_leaf            18906          1             1             1882           29.6          13.8
     b_one_level_up           962          0             0              177           32.5          13.7
     c_higher_branch          227         39            46               97           37.5          13.3
     d_other_clock              0          0             0                0              -             -
     common clock net depth from the leaves in class c: 2:115, 3:47, 4:50, 5:12, 6:2, 7:1
     class c connections whose nearest clock gate is shared: 103

Not checked
-----------

The hold report times FF in the functional mode only. The kept-buffer fix
was not measured apart from the others. The remaining port and SRAM holds
were analysed, not changed. g01 was stopped after the repair on the global
routes, and g02, g04 and g05 were judged at detailed routing without
sign-off. Sign-off's own notes on r17 stand as in r13: the rtl check rests
856 of 62,820 compare points on 20,000 random cycles rather than proof, the
DRC deck ran on 114 of the die's 570 windows, the SRAM macros have
typical-only timing and no layout (LVS traced wires to their pins and
extracted no device), and mutants 94 and 112 are reached by no test of
this RTL.
