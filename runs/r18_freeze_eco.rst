FREEZE ECO on release 1.2 (release 1.3)
=======================================

Release 1.3 adds ``CTRL.FREEZE`` and ``STATUS.UPDATES_PENDING`` to the
routed database of release 1.2 by a functional ECO. The frozen design's
sources and scripts are unchanged, so ``make`` still rebuilds release 1.2's
final database bit for bit. ``eco/freeze.patch`` changes a copy of the RTL,
model, vector generator, testbench and design description, and
``eco/eco.mk`` builds the ECO from it in five stages: the patched copy, its
synthesis with the frozen script, the logic difference, the layout and the
final database. This record covers run r18, made in one build folder that
started empty:

* the base configuration: ``make signoff`` of release 1.2's checkout
  (``fa84d57``), which rebuilt the layout from synthesis to GDS into the empty
  folder (final DEF MD5 ``121629958014fd01c2f9d2b697ea4fe4``, the same as
  r17's) and ran ``signoff run signoff/felloe_eq.toml`` and the own checks;
* the ECO: ``make freeze-final`` at commit ``60d71cd`` on that build, then
  ``make freeze-signoff SIGNOFF_ARGS=--record``, which ran
  ``signoff run signoff/felloe_eq_eco.toml --record`` and the ECO's own
  checks.

The logic difference
--------------------

Synthesis of the patched RTL with the frozen script gives 85,107 cells, and
it restructures far more than the change: a comparison of the two
netlists' cones found 11,349 register inputs whose gates differ, although
the RTL changed in four modules only. ``eco/logic_diff.py`` therefore
compares functions, not gates. It simulates both netlists with the same
random values on the registers, ports and macro outputs (8,192 patterns at
ones densities from 1/32 to 31/32) and, where a net of the new netlist
matches a net of the routed one, proves the match with z3 before it reuses
the routed net. An endpoint that reads a new register counts as changed
unless z3 proves it equal. Only ``scan_en`` is held at 0, as in the
equivalence check.

.. code-block:: text

   logic_diff: proved unchanged although they read a new register: u_ctx0.u_macro/ce_in ... u_ctx3.u_macro/ce_in
   logic_diff: endpoints compared 22594, added 10, missing 0, changed 5
   logic_diff: endpoints changed: u_apb.response_rdata[1]$_SDFF_PP0_/D u_ctx0.u_macro/we_in ... u_ctx3.u_macro/we_in
   logic_diff: 47 frozen nets reused, each proved equal by z3; 1 random matches refuted by z3 and rebuilt
   logic_diff: the difference needs 10 registers, 43 gates (AND2 5, AND3 2, AO21 7, AO32 3, AO33 2, AO331 1,
               INV 9, NOR2 5, OA22 1, OA222 1, OA331 1, OA332 1, OR2 5) and 5 inverters

The difference needs 58 cells: the 10 new registers (``ctrl_freeze``,
``ctrl_data_freeze``, ``core_freeze``, ``pass_frozen[0:3]``,
``updates_pending`` and the two stages of its synchronizer), 43 gates and 5
inverters for routed nets that it needs in the other polarity.

The layout step
---------------

``eco/freeze_eco.tcl`` reads release 1.2's ``final.odb``, takes the fill
out and locks every start cell. It creates the registers under the names
synthesis gave them, as scan flops, and the gates with new nets, wires them
to the reused routed nets, and moves the five changed endpoints (the four
context macros' ``we_in`` and the ``D`` of ``response_rdata[1]``) to their
new logic. Five cells then drove nothing and were removed: the old
``we_in`` and read-data gates ``_123425_`` (AO21) and ``_134159_`` (AO32)
and three hold buffers on those nets. Each new cell goes to the middle of
the pins it meets and detailed placement moves only the new cells into the
nearest gap (at most 2.1 um from that point). Each new register joins the
chain of its clock right after its nearest register there, on that
register's clock leaf, and the synchronizer's two stages follow each other.
The router then rerouted the 117 touched nets with the rest of the wiring
kept, and the routed repair found nothing to repair.

.. code-block:: text

   freeze: 106750 start cells, fill aside
   freeze: 10 registers, 43 gates and 5 inverters added
   freeze: 0 start cells moved after routing
   freeze: 0 start cells moved after repair
   freeze: setup slow: worst 10.72 ps, TNS 0.0 ps, 0 failing endpoints
   freeze: hold fast: worst 11.25 ps, TNS 0.0 ps, 0 failing endpoints
   freeze: 100289 logic cells

The ECO added 58 cells, all of them the difference's, and none for repair.
It resized and moved no cell.

What failed on the way
----------------------

* A structural comparison of the netlists gave the 11,349 changed endpoints
  above, because synthesis of the patched RTL re-maps most of the design.
  The comparison became functional.
* The first functional version found only the four ``we_in`` pins: random
  values almost never open the register decode in front of
  ``response_rdata[1]``, so the new CTRL and STATUS terms stayed hidden. An
  endpoint that reads a new register now counts as changed unless z3
  proves it equal, which put ``response_rdata[1]`` in and kept the four
  ``ce_in`` pins out. z3 also refuted one random match, whose net the step
  then rebuilt.
* The first layout of the difference failed the equivalence check with the
  patched RTL at ``apb_rdata[1]``. The difference had held ``test_mode`` at
  0 as well as ``scan_en``, so it reused routed nets that equal the new ones
  only in the functional mode, while the check leaves ``test_mode`` free.
  Only ``scan_en`` is held now. The stage's hash did not cover its options,
  so the fix did not rerun it at first; the options are now part of it.
* The router's Tcl has no JSON package, so the difference is written as a
  Tcl dictionary. Instance names in the database keep their brackets
  escaped, and the first chain insertion looked for unescaped names.
* The review of the change (``doc/design_review.rst``, F1) found that
  firmware cannot tell when the passes that took ``FREEZE`` = 0 have written
  back. ``STATUS.UPDATES_PENDING`` was added before the ECO was built, at
  the cost of three registers and about ten gates.

Frozen items
------------

``signoff/felloe_eq_eco.toml`` keeps ports, pins, pin order, outline,
placement and clock tree of release 1.2's final DEF. Its ``except`` list
names the five removed cells (placement) and the ten new registers, which
sit on existing clock leaves (clock tree).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Verdict
   * - Base, whole (``fa84d57``, empty build folder), 14:36 to 15:41
     - ``SIGNOFF PASS felloe_eq: 30 passed; not applicable: frozen, antenna,
       rebuilt, levels`` (record 18 of 18 against r17's figures); own checks
       passed (four-state reset check, probe, pin order, layout figures,
       scan shift 16 of 16)
   * - ECO, whole with ``--record`` (``60d71cd``, same build), 16:42 to 17:28
     - ``SIGNOFF PASS felloe_eq_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, record``; frozen 7 of 7 (``except`` allows 5
       placement and 10 clock-tree changes), goals 7 of 7 (cells moved 0,
       removed 5, added 58), faults 5 of 5; own checks passed (four-state
       reset check on the patched RTL, pin order, layout figures, scan shift
       16 of 16)

   * - ECO, release bars (same build and checkout), 17:27 to 18:16
     - ``signoff run signoff/felloe_eq_eco.toml --release``: ``SIGNOFF PASS
       felloe_eq_eco: 31 passed; not applicable: antenna, rebuilt, levels``
       (record 18 of 18 against the figures that the whole run wrote)
   * - Base, release bars (same build), 18:17 to 18:50
     - ``signoff run signoff/felloe_eq.toml --release``: ``SIGNOFF PASS
       felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt,
       levels`` (record 18 of 18 against r17's figures)

``--record`` added the ECO's 16 figures to ``runs/signoff.csv`` under the
name ``felloe_eq_eco``; the base rows are unchanged.

Besides the command, on the same build: ``make freeze-equiv`` proved the
ECO's netlist equal to the patched RTL (scan held off), ``make
freeze-views`` built the hand-off views from the ECO's database and read
them back, ``check_pin_order.py`` passed on the ECO's LEF and DEF, and the
ECO's LEF has the same 1,212 pin blocks, text for text, as release 1.2's LEF
built by ``make views`` in the same folder (``felloe_eq.pins.csv`` equal
too).

Targets against r17
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Bar
     - r17 (release 1.2)
     - r18 ECO (release 1.3)
   * - Setup at SS, both modes
     - +10 ps
     - +15.6 ps
     - +15.6 ps
   * - Hold at SS and FF, 8 ps uncertainty
     - 0
     - +33.3, +9.7 ps
     - +33.3, +9.7 ps
   * - Slack items, both modes, SS TT FF
     - all
     - 45 of 45
     - 45 of 45
   * - Clock slew at TT
     - 60 ps
     - 26.8 ps
     - 26.7 ps
   * - Port registers from the mean arrival at SS
     - 37 ps
     - 17.2 ps
     - 17.2 ps
   * - Static IR drop, VDD and VSS
     - 3%
     - 1.17%, 0.86%
     - 1.17%, 0.86%
   * - DRC, LVS, router markers
     - 0
     - 0
     - 0
   * - SLVT cells (router's count)
     - 28%
     - 23.1% (23,132 of 100,236)
     - 23.1% (23,132 of 100,289)
   * - Pins, pass-through order
     - unchanged
     - reference
     - unchanged (frozen pins and pin order, LEF pins equal)
   * - Placed cells without macros, taps and fill
     - none
     - 100,236
     - 100,289
   * - Power at TT, workload run (SRAM estimate)
     - none
     - 125.37 mW
     - 125.38 mW
   * - Sustained rate, workload and FREEZE = 1
     - 0.99
     - 1.00
     - 1.00 (``bench_min_cell_rate`` over all runs)
   * - Coverage, lines and branches
     - 90%
     - 99.0%, 99.2%
     - 99.0%, 99.2%
   * - Mutants, all and control
     - 85%, 70%
     - 90%, 75%
     - 90%, 75%

Testbench of the patched copy
-----------------------------

The bench allows twelve runs, and release 1.2 used all twelve, so four runs
now carry two tests each, each from its own resets: ``slow_default`` with
``slow_lossless``, ``boundaries`` with ``extremes``, ``versions`` with
``freeze_drain``, ``freeze_hold`` with ``freeze_toggle``, and
``freeze_reset`` with ``freeze_stream``. Every test of release 1.2 keeps
its vectors except ``ctrl_reset``, whose write of 0xFFFFFFFF to ``CTRL`` now
sets ``FREEZE`` too. The new tests check ``FREEZE`` set before traffic,
set and cleared between and during passes, each reset alone with
``FREEZE`` = 1 and an access in the first cycle after it, a context written
over APB while frozen passes of its block run, the firmware procedure with
``UPDATES_PENDING``, and the sustained workload with ``FREEZE`` = 1 (rate
1.00). Gate simulation ran all twelve runs on the resynthesized netlist and
on the ECO's netlist (24 of 24).

The command's mutants are drawn from the whole RTL by the text of each
expression, and none of this draw fell on the new lines. The five planted
faults of ``eco/faults/`` stand for the new logic in the ``faults`` check:
FREEZE ignored, FREEZE taken at the write-back, the read bit stuck at 0,
``UPDATES_PENDING`` stuck at 0, and frozen passes counted in it. All five
fail the bench.

``eco/mutate_freeze.py`` (``make freeze-mutants``, part of the ECO's own
checks) mutates every logic line that the patch adds to the RTL: each
condition inverted, each right-hand side inverted, and one-bit signals stuck
at 0 and 1. On this build it made 40 mutants on 14 lines, ran the twelve
runs on each in Verilator, 4 at a time, in 13.7 minutes, and caught 38.
The two survivors cannot show at the ports and are listed in the script
with their reasons: ``core_freeze`` coming out of reset at 1 (the core
accepts no traffic before ``CTRL`` is resent, and the same edge loads it),
and ``updates_pending`` without its reset (it still falls one cycle later,
inside the core reset). Nine mutants of the ``UPDATES_PENDING`` path are
caught by ``freeze_drain`` alone. The script was seen to fail on an
unlisted survivor and on a broken copy whose unmutated runs fail.

CI
--

``make ci`` now runs the source checks and the flow in two lanes side by
side, and the flow's lane ends with the ECO's layout, its route check and
its equivalence check. Three clean clones ran ``.ci/run`` here with an empty
home folder, and 26 of 26 steps passed each time: in 1,179 s at ``60d71cd``
and 1,685 s at ``eedabc7``, each while a sign-off run of 36 GB shared the
machine (and a mutant campaign of 4 jobs beside the second), and in 984 s
at ``4db6f12`` on an otherwise idle machine (sources lane 725 s, flow lane
984 s, of which the ECO took 251 s). Times of the first, in seconds:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sources lane
     - Flow lane
   * - freeze-src 7, freeze-bench 29, model-test 0, vectors-check 6,
       feed-check 0, docs 1, bench 34, mutants 691, probe 39, xcheck 0
       (807 in all)
     - place 86, check 4, early 186, cts 71, route 103, route-check 1,
       equiv-final 101, freeze-layout 90, freeze-route-check 2, freeze-final
       38, freeze-equiv 169, equiv 37, pin-order 3, layout-check 110,
       scan-shift 19, selftest 159 (1,178 in all)

The flow's lane sets the time. The ECO adds 299 s to it (layout, route
check, final database and equivalence), the copy and its bench 36 s to
the other lane.

Seen and left open
------------------

* The ECO's whole run was made on the build folder of the base run at
  ``60d71cd``, not as one ``make signoff`` from a clean checkout of a single
  commit; the base ran from release 1.2's checkout, whose base stages have
  the same inputs.
* The core copy of ``FREEZE`` losing its reset is not caught by any test:
  ``CTRL`` is always resent after a core reset and the core accepts no
  traffic before it arrives, so the fault does not show at the ports.
* No test places a claim between a ``CTRL`` write and the next
  ``CORE_READY``, where the specification leaves the value open, and every
  ``STATUS`` check keeps 80 cycles from a change in the core, so the
  synchronizer's delay is not measured.
* As in r17: the rtl check rests points on random cycles (493 of 62,820 in
  the base run, 501 of 62,850 in the ECO's; r17 had 856 of 62,820); the
  DRC deck ran on 114 of 570 windows; the SRAM macros have typical-only
  views and no layout (timing through them, power and IR drop are
  estimates).
