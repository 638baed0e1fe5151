Release 1.3 from one clean checkout (run r19)
=============================================

Run r18 (``runs/r18_freeze_eco.rst``) signed off the base layout and the
FREEZE ECO on one build folder, but from two checkouts: the base from
release 1.2's commit and the ECO from ``60d71cd``. Run r19 is the run that
release 1.3 names: one ``make signoff``, without options, from a clean
checkout of commit ``fd8dde5`` into an empty build folder, then both release
bars on that build. The checkout stood beside the locked limits, as a new
user's would. This record gives what the run did and found; the ECO's
design, its logic difference and its layout step are described in r18's
record and did not change.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Time (UTC)
     - Step
   * - 19:47 to 19:52
     - ``make signoff``: synthesis to the merged GDS of release 1.2's
       layout; final DEF MD5 ``121629958014fd01c2f9d2b697ea4fe4``, the same
       as r17's and r18's
   * - 19:52 to 19:54
     - the patched copy, its synthesis (85,091 cells), the logic difference
       and the ECO's layout and final database
   * - 19:54 to 20:27
     - ``signoff run signoff/felloe_eq.toml``: ``SIGNOFF PASS felloe_eq: 30
       passed; not applicable: frozen, antenna, rebuilt, levels``
   * - 20:27 to 20:29
     - own checks of the base: four-state reset check, probe (12 of 12
       runs), pin order on the DEF, layout figures, scan shift (16 of 16)
   * - 20:29 to 20:31
     - the ECO's layout and final database built a second time, by the
       ``freeze-signoff`` sub-make (see What failed on the way)
   * - 20:31 to 21:11
     - ``signoff run signoff/felloe_eq_eco.toml``: ``SIGNOFF PASS
       felloe_eq_eco: 31 passed; not applicable: antenna, rebuilt,
       levels``
   * - 21:11 to 21:24
     - own checks of the ECO: four-state reset check on the patched RTL,
       ``make freeze-mutants`` (40 mutants, 38 caught, the 2 listed
       survivors, 11.1 minutes), pin order, layout figures, scan shift (16
       of 16); ``make signoff`` ended with status 0
   * - 21:24 to 22:02
     - ``signoff run signoff/felloe_eq_eco.toml --release``: ``SIGNOFF PASS
       felloe_eq_eco: 31 passed; not applicable: antenna, rebuilt, levels``;
       during it, at 21:44 to 21:46, ``make views freeze-views
       freeze-equiv`` built the ECO's database a third time (same final DEF)
   * - 22:02 to 22:40
     - ``signoff run signoff/felloe_eq.toml --release``: ``SIGNOFF PASS
       felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt,
       levels`` (record 18 of 18), with CI sharing the machine
   * - 22:46 to 23:22
     - ``signoff run signoff/felloe_eq_eco.toml --release`` again, on the
       settled build and into a folder of its own: ``SIGNOFF PASS
       felloe_eq_eco: 31 passed; not applicable: antenna, rebuilt, levels``
       (record 18 of 18); its input list has the same final DEF and the
       GDS as it stands

Each configuration compared its figures with the committed
``runs/signoff.csv`` (record 18 of 18 in every run). Both final DEFs are
the ones that r18 signed off: the ECO's final DEF has the same SHA-256
prefix (``b377e50d5157827e``) in the input lists of its whole run and of
both release runs, and MD5 ``ad3e9508675eaaf95c0bb2ef230bef73`` as in r18.

Besides the command, on the same build: ``make views`` and ``make
freeze-views`` wrote the hand-off views of both databases and read them
back (PASS each), ``check_pin_order.py`` passed on both LEFs and DEFs, the
ECO's abstract has the same 1,212 pin blocks, text for text, as the base's
and ``felloe_eq.pins.csv`` is equal, and ``make freeze-equiv`` proved the
ECO's netlist equal to the patched RTL (scan enable held at 0).

Figures
-------

Every figure of the whole runs equals r18's: the record check compared the
18 recorded figures of each configuration and passed, and the ECO's
``frozen`` figures are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Target
     - Bar
     - r17 (release 1.2)
     - r19 base
     - r19 ECO
   * - Setup at SS, both modes
     - +10 ps
     - +15.6 ps
     - +15.6 ps
     - +15.6 ps
   * - Hold at FF, 8 ps uncertainty
     - 0
     - +9.7 ps
     - +9.7 ps
     - +9.7 ps
   * - Slack items, both modes, SS TT FF
     - all
     - 45 of 45
     - 45 of 45
     - 45 of 45
   * - DRC, LVS, router markers
     - 0
     - 0
     - 0
     - 0
   * - SLVT cells (router's count)
     - 28%
     - 23.1% of 100,236
     - 23.1% of 100,236
     - 23.1% of 100,289
   * - Power at TT, workload run (SRAM estimate)
     - none
     - 125.37 mW
     - 125.37 mW
     - 125.38 mW
   * - Die
     - 55,300 um2, 1.6 : 1
     - 55,211 um2
     - 55,211 um2
     - 55,211 um2
   * - Sustained rate
     - 0.99
     - 1.00
     - 1.00
     - 1.00
   * - rtl check: points on random cycles
     - none
     - 856 of 62,820
     - 493 of 62,820
     - 501 of 62,850

The ECO: 58 cells added (the difference: 10 registers, 43 gates, 5
inverters; no repair cell), 5 removed as dead, 0 resized, 0 moved, 169 nets
rerouted; ``frozen`` passed ports, pins, pin order, outline, placement and
clock tree with the 5 removed cells and the 10 new registers under
``except``; goals cells moved 0 (bar 0), removed 5 (5), added 58 (58).
Scan chain 4 has 1,335 flops and chain 15 has 189, the others as in release
1.2.

What failed on the way
----------------------

* The ECO's layout and final stages were built three times in this build
  folder, each time to the same final DEF. ``eco/eco.mk`` was read before
  the Makefile set ``FUNC_SDC`` and ``SHIFT_SDC``, so at the top level the
  ECO's stage hashes named neither SDC, while a sub-make, which gets
  ``SHIFT_SDC`` from the environment, named the shift SDC. ``make signoff``
  built the ECO at the top level and its ``freeze-signoff`` sub-make built
  it again before the ECO's sign-off; the top-level ``make views
  freeze-views freeze-equiv`` afterwards built it a third time, while the
  ECO's release bars were running. Those had read the layout by then (their
  last layout check ended at 21:44), the rebuilt DEF is the same file, and
  only the GDS differs, by its time stamps; the release bars of the ECO were
  run again on the settled build all the same. r18 had the same double
  build. Commit ``2805ad0`` sets the variables before the includes, so both
  SDCs are inputs of the ECO's stages at every level, and adds
  ``scripts/check_stage_hashes.sh`` (``make stage-hashes``, in CI), which
  compares every stage hash's inputs at the top level and in a sub-make.
  It was seen to fail on the old include order, at the ECO's layout and
  final stages. A clean clone of ``2805ad0`` then ran CI, which builds the
  ECO in sub-makes of ``make ci``, and its final DEFs have the MD5s above
  (base ``121629958014fd01c2f9d2b697ea4fe4``, ECO
  ``ad3e9508675eaaf95c0bb2ef230bef73``).
* Nothing else failed.

CI
--

A clean clone of ``2805ad0`` ran ``.ci/run`` here with an empty home folder,
from 22:08 to 22:29 while the base release bars ran beside it: 27 of 27
steps passed in 1,294 s (sources lane 951 s, flow lane 1,294 s). Times in
seconds:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sources lane
     - Flow lane
   * - freeze-src 8, freeze-bench 28, model-test 1, vectors-check 5,
       feed-check 0, docs 1, stage-hashes 0, bench 38, mutants 837, probe
       33, xcheck 0
     - place 124, check 5, early 240, cts 144, route 156, route-check 0,
       equiv-final 104, freeze-layout 80, freeze-route-check 1, freeze-final
       35, freeze-equiv 139, equiv 28, pin-order 1, layout-check 84,
       scan-shift 16, selftest 137

A clean clone of the release commit ``ae96766`` ran ``.ci/run`` in the same
way from 23:25 to 23:42 on an otherwise idle machine: 27 of 27 steps in
1,018 s (sources lane 746 s, flow lane 1,018 s; mutants 642, early 149,
freeze-equiv 154, selftest 148, the ECO's layout and final database 120).

Seen and left open
------------------

As in r18: the core copy of ``FREEZE`` losing its reset is not caught by any
test (it does not show at the ports); no test places a claim between a
``CTRL`` write and the next ``CORE_READY``; the rtl check rests 493 of
62,820 points (base) and 501 of 62,850 (ECO) on random cycles; the DRC deck
ran on 114 of 570 windows; the SRAM macros have typical-only views and no
layout, so timing through them, power and IR drop are estimates.
