Releases
========

Release 1.6 of ``felloe_eq`` (tag ``v1.6``) mends the RTL assertion on the
first output beat's latency, which failed on legal input in release 1.5. The
assertion is not synthesized, so release 1.6 keeps release 1.5's netlist and
layout, signed off again. Release 1.5 (tag ``v1.5``) repairs three faults
that release 1.4 shows at its ports, in one RTL change and one new layout in
the same slot. Release 1.4 (tag ``v1.4``) is a 1.5 GHz speed grade that
drops into the slot of the 1.35 GHz macro, built from sources that carry
release 1.3's function (:doc:`speed_grade`). One layout serves both grades:
it is closed at 1.5 GHz, and the 1.35 GHz limits sign off the same layout.
Release 1.3 (tag ``v1.3``) adds ``CTRL.FREEZE`` and
``STATUS.UPDATES_PENDING`` to the routed layout of release 1.2 by a
functional ECO, so firmware can stop the adaptation without stopping the
equalizer. Release 1.2 (tag ``v1.2``) is the layout that the ECO starts
from. Release 1.1 (tag ``v1.1``) was signed off too and stays buildable from
its tag; release 1.0 (tag ``v1.0``) was not signed off. Their records
follow.

Building an earlier release
---------------------------

Main no longer carries the ECO's patch, stages or configuration, so releases
1.3 and 1.2 are built from their tags. Clone the repository, check out the
tag and build into an empty build folder:

.. code-block:: sh

   git clone REPOSITORY release && cd release && git checkout v1.3
   make final freeze-final        # release 1.2's layout, then the ECO on it
   make signoff                   # both configurations, as in run r19

This was tried on 2026-12-23 from clones of the repository at ``v1.3`` and
``v1.2``, each into an empty build folder, with the flow's thread count as
committed. ``make final freeze-final`` at ``v1.3`` took 6.4 minutes and
``make final`` at ``v1.2`` 4.5 minutes. The final DEFs equal the released
ones byte for byte:

.. list-table::
   :header-rows: 1

   * - Tag
     - Target
     - Final DEF MD5
     - Released
   * - ``v1.3``
     - ``make final``
     - ``121629958014fd01c2f9d2b697ea4fe4``
     - release 1.2's (r17)
   * - ``v1.3``
     - ``make freeze-final``
     - ``ad3e9508675eaaf95c0bb2ef230bef73``
     - release 1.3's (r19)
   * - ``v1.2``
     - ``make final``
     - ``121629958014fd01c2f9d2b697ea4fe4``
     - release 1.2's (r17)

Sign-off was not run again on these builds. The start layout of the
1.5 GHz grade's frozen check (``signoff/release_1_3_start.def``) was written
from the ``v1.3`` build's ECO DEF with ``scripts/start_def.py``.

Release 1.6
-----------

What the release rests on
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - RTL
     - ``cb22e26``: release 1.5's RTL with the first-beat latency assertion
       mended; the synthesized netlist is release 1.5's byte for byte
   * - Run commit
     - ``fbba602``: the RTL, the new test ``latency_backlog`` and its
       vectors, and the documents
   * - Run
     - r22 (``runs/r22_release_1_6.rst``)
   * - Layout
     - release 1.5's, rebuilt from the clean checkout: final DEF MD5
       ``a819fae48b4d7494701d8bd7eb0f67e9``
   * - Verdicts
     - ``make final`` and ``make signoff SIGNOFF_ARGS=--release`` from a
       clean checkout of ``fbba602``: ``SIGNOFF PASS felloe_eq_1g5: 31
       passed; not applicable: antenna, rebuilt, levels`` and ``SIGNOFF PASS
       felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt,
       levels``, record 18 of 18 each; the own checks passed
   * - Testbench
     - twelve runs carrying twenty-four tests, at 666.6 ps and 740.7 ps;
       seventeen planted faults, each caught

What changed from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The assertion that the first output beat leaves at most 12 cycles after
  the section's first raw read counts the beats ahead of that beat exactly
  and applies only where no beat is held back at the port from the read
  until the first beat leaves. Release 1.5's form failed on legal input
  when ``dec_ready`` was low in the cycle before the read or in the cycle
  of the read.
* The testbench has a new test, ``latency_backlog``, that fails on release
  1.5 and passes now.
* The documents state the lossless input rate as a lower bound, when the
  next corrected section is accepted, and the wait guard at the ports.

What is signed off and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations passed their release bars on the rebuilt layout in one
``make signoff`` run, and ``signoff/pending`` is empty. The equivalence
checks prove layout r21's synthesized and routed netlists equal to the
mended RTL. CI passed on a clean clone of ``b13eae6`` in 798 s on an idle
machine.

Open, as in release 1.5: the SRAM macros have typical-only views and no
layout, so timing through them, power and IR drop are estimates; the rtl
check rests 338 of 69,759 points on random cycles rather than on proof; the
DRC deck ran on 114 of the die's 570 windows; eight mutants survive the
sign-off bench, six of which the lane probe catches (``tb/README.rst``); no
test shows the core copy of ``FREEZE`` losing its reset; the testbench has
no run of a first beat winning a slot that a claim in its window wants.

Release 1.5
-----------

What the release rests on
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - RTL
     - ``4cc6723``: release 1.4's RTL with the three repairs of
       :doc:`design_review` (rows P1 to P3)
   * - Run commit
     - ``e3a9649``: the RTL, the bench and vectors of the repairs, the
       clock tree stage's SLVT head gate, the ECO stage keeping every gain,
       and the recorded figures of the checks that carry slack, power,
       cells and wire length
   * - Run
     - r21 (``runs/r21_release_1_5.rst``)
   * - Layout
     - final DEF MD5 ``a819fae48b4d7494701d8bd7eb0f67e9``; 116,531 placed
       cells without taps and fill, 16 SRAM macros, 180 spare cells and 18
       tie cells
   * - Verdicts
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
       ``e3a9649``: the layout, the 1.5 GHz release bars with 30 checks
       passed and the record failed on two figures not yet renewed, and
       the own checks passed; after the renewal (``0c9d196``), on the same
       build: ``SIGNOFF PASS felloe_eq: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels`` and ``SIGNOFF PASS felloe_eq_1g5: 31 passed; not applicable: antenna, rebuilt, levels``, record 18 of 18 each
   * - Drop-in
     - the frozen check of ``signoff/felloe_eq_1g5.toml`` finds 0 changes
       to ports, pins, pin order and outline against release 1.3's start
       layout
   * - Testbench
     - twelve runs carrying twenty-three tests, at 666.6 ps and 740.7 ps;
       seventeen planted faults, each caught

What changed from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A core reset of any legal length now ends a core-register access that it
  meets with ``apb_slverr``, except in the last four ``pclk`` cycles of the
  access, and ``CTRL`` is sent again after it (:doc:`interface`, Side
  effects).
* The default mode gives up a waiting slot only past the wait guard
  (:doc:`specification`, Slots) and while no filled section waits for the
  equalizer, and a slot waits from the cycle after its section's last output
  beat. A decoder
  within the turnaround bound of 217 cycles loses no update, whatever
  ``dec_ready`` does (:doc:`specification`, Decoder turnaround bound).
* A first beat in the window of a ``cd_drop`` beat takes the dropped slot,
  and the drop counts as a contested ``cd_first`` beat.
* The documents give the delivered ``LANES`` = 12 and the figures of the
  repaired design at the ports.
* A new layout: 95,541 synthesized cells (1,297 more), the egress head
  register's clock gate in SLVT. Figures at 1.5 GHz: setup +6.2 ps at SS,
  hold +9.2 ps at FF, 136.27 mW; at 1.35 GHz setup +80.3 ps, 127.70 mW.

What is signed off and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations passed their release bars on the layout of run r21,
and ``signoff/pending`` is empty. The first 1.5 GHz run of ``make signoff``
failed only its record, on the cell area and the count of excepted ends,
which the recording before the run had left at release 1.4's values; both
were recorded again and the release bars of both grades then passed on the
same build.

CI passed on a clean clone of ``0f98e68`` in 834 s on an idle machine,
once the route check read the ECO stage's reports and the self-test waited
for it (``d4e0695``); CI had failed on ``4ff357f``, before that change.

Open, as in release 1.4: the SRAM macros have typical-only views and no layout, so
timing through them, power and IR drop are estimates; the rtl check rests
335 of 69,759 points on random cycles rather than on proof; the DRC deck
ran on 114 of the die's 570 windows; eight mutants survive the sign-off
bench, six of which the lane probe catches (``tb/README.rst``); no test
shows the core copy of ``FREEZE`` losing its reset. New with this release:
the testbench has no run of a first beat winning a slot that a claim in its
window wants; the first-beat latency assertion can fail on legal input
(mended in release 1.6).

Release 1.4
-----------

What the release rests on
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - RTL freeze
     - ``7eb0d7d``: release 1.3's function with the pipeline change of
       :doc:`speed_grade`; ``LANES`` = 12
   * - Run commit
     - ``8a264dc`` (the freeze, with the floorplan check's utilization
       bound for its netlist); the release commit adds the records and
       documents of this page, the rebased planted fault C4 and the hold
       report's count of spare cells (neither is an input of a stage), and
       is tagged ``v1.4``
   * - Run
     - r20 (``runs/r20_release_1_4.rst``): ``make signoff
       SIGNOFF_ARGS=--record`` from a clean checkout of ``8a264dc`` into an
       empty build folder, which built the layout and signed it off at
       1.5 GHz, ran the own checks and signed it off at 1.35 GHz; then the
       release bars of both configurations on that build, with the
       recorded figures committed
   * - Layout
     - final DEF MD5 ``7a148db44f196509d335159cc145b131``; 112,241 placed
       cells without taps and fill, 16 SRAM macros, 180 spare cells and 18
       tie cells
   * - Verdicts
     - ``make signoff`` ended with status 0: ``SIGNOFF PASS felloe_eq_1g5:
       30 passed; not applicable: antenna, rebuilt, levels, record`` and
       ``SIGNOFF PASS felloe_eq: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, record``, own checks passed between them;
       release bars ``SIGNOFF PASS felloe_eq_1g5: 31 passed`` and ``SIGNOFF
       PASS felloe_eq: 30 passed``, record 18 of 18 each
   * - Drop-in
     - ``signoff/felloe_eq_1g5.toml`` keeps ports, pins, pin order and
       outline against release 1.3's start layout
       (``signoff/release_1_3_start.def``): 0 changes each;
       ``scripts/check_pin_order.py`` passes on the DEF and on the views
   * - Testbench
     - the locked one, twelve runs carrying seventeen tests, at 666.6 ps
       (``design_1g5.json``) and at 740.7 ps (``design.json``);
       ``tb/pending`` holds no miss

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Nothing at the ports: the same pins, registers, function and the two
  latencies that the architecture fixes. A part of either grade takes the
  other's slot.
* The lane's decision loop, firing and reliability stages, the update
  firing stage and the context macros' write data (changes L1 to L4, U1
  and C1 of :doc:`speed_grade`): 9,783 more synthesized cells (11.6%)
  against release 1.3's function synthesized at the same period.
* A new layout in release 1.3's outline, with its pins where release 1.3
  has them, and 18 groups of spare cells (:doc:`floorplan`, Spare cells).
* Figures at 1.5 GHz: setup +3.0 ps at SS, hold +7.7 ps at FF, power
  136.31 mW at TT; at 1.35 GHz on the same layout: setup +77.1 ps, hold
  +7.7 ps, 127.74 mW. Release 1.3:
  setup +15.6 ps, hold +9.7 ps, 125.38 mW.

What is signed off and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations passed every check that had something to judge, and
``signoff/pending`` is empty. In run r20 one ``make signoff`` from a clean
checkout of ``8a264dc`` built the layout from committed files into an empty
build folder and signed it off at 1.5 GHz and at 1.35 GHz, with the own
checks between. The release bars ran on the same build, in the same
checkout at ``5bc6125`` with the recorded figures committed: ``signoff run
signoff/felloe_eq_1g5.toml --release`` ended ``SIGNOFF PASS felloe_eq_1g5:
31 passed; not applicable: antenna, rebuilt, levels`` and ``signoff run
signoff/felloe_eq.toml --release`` ended ``SIGNOFF PASS felloe_eq: 30
passed; not applicable: frozen, antenna, rebuilt, levels``, record 18 of 18
each, on the final DEF and GDS of the first runs. The locked testbench passes unchanged at
both clock periods, so none of its checks is a listed miss, and no stage
was added that the lane probe cannot see.

Open: CI takes about 32 minutes at this size, over its 30-minute target
(run r20's record, CI). As in release 1.3: the SRAM macros have typical-only views and no
layout, so timing through them, power and IR drop are estimates; the rtl
check rests 356 (1.5 GHz run) and 867 (1.35 GHz run) of 69,609 points on
random cycles rather than on proof; the DRC deck ran on 114 of the die's
570 windows; seven mutants survive the sign-off bench, six of which the
lane probe catches (``tb/README.rst``); no test shows the core copy of
``FREEZE`` losing its reset. New with this release: the worst setup end at
1.5 GHz is a pass-through input register, 3.0 ps inside its 370 ps port
budget, so the pass-through wiring of the top level must keep to the
budget that the integration notes give; the spare cells' inputs are tied
low and their outputs open, and no metal-only change has used them yet.

Release 1.3
-----------

What the release rests on
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Start
     - release 1.2's final database as ``make`` rebuilds it (final DEF MD5
       ``121629958014fd01c2f9d2b697ea4fe4``, the same as r17's)
   * - ECO commit
     - ``60d71cd`` (the change in ``eco/freeze.patch`` since ``9418239``)
   * - Run commit
     - ``fd8dde5``; the release commit adds the records and documents of
       this page and the stage-hash fix of ``2805ad0`` (make bookkeeping
       only: a clean clone of ``2805ad0`` rebuilt both final DEFs with the
       same MD5s), and is tagged ``v1.3``
   * - Run
     - r19 (``runs/r19_release_1_3.rst``): ``make signoff``, without
       options, from a clean checkout of ``fd8dde5`` into an empty build
       folder, which rebuilt release 1.2's layout and the ECO and signed
       off both with their own checks; then the release bars on that build.
       r18 (``runs/r18_freeze_eco.rst``) describes the ECO and had the same
       figures
   * - Verdicts
     - ``make signoff`` ended with status 0: ``SIGNOFF PASS felloe_eq: 30
       passed; not applicable: frozen, antenna, rebuilt, levels`` and
       ``SIGNOFF PASS felloe_eq_eco: 31 passed; not applicable: antenna,
       rebuilt, levels``, own checks passed after each; release bars
       ``SIGNOFF PASS felloe_eq: 30 passed`` and ``SIGNOFF PASS
       felloe_eq_eco: 31 passed``, the ECO's twice (see below)
   * - ECO
     - 58 cells added (10 registers, 43 gates, 5 inverters: the logic
       difference, no repair cell), 5 removed as dead, 0 resized, 0 moved,
       169 nets rerouted
   * - Scan
     - 16 chains; chain 4 has 1,335 flops and chain 15 has 189, the others
       as in release 1.2
   * - Testbench
     - the patched copy's, twelve runs carrying seventeen tests; the locked
       testbench of release 1.2 is unchanged in ``tb/``

What changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``CTRL`` bit 1 ``FREEZE`` and ``STATUS`` bit 1 ``UPDATES_PENDING``
  (:doc:`interface`, Registers and Stopping the adaptation). Everything
  else in the function is as in release 1.2.
* Ten registers and 48 gates beside their loads, on existing clock leaves
  and in the chain of their clock. Pins, outline, grid, clock tree and
  every other cell stay as in release 1.2.
* Figures: setup +15.6 ps at SS, hold +33.3 ps at SS and +9.7 ps at FF,
  clock slew 26.7 ps at TT, IR drop 1.17% and 0.86%, power 125.38 mW
  (release 1.2: 125.37 mW), 100,289 placed cells (100,236).

What is signed off and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations passed every check that had something to judge, and
``signoff/pending`` is empty. In run r19 one ``make signoff`` from a clean
checkout of ``fd8dde5`` rebuilt both layouts from committed files and signed
them off. The release bars ran on the same build, in the same checkout:
``signoff run signoff/felloe_eq.toml --release`` ended ``SIGNOFF PASS
felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
(record 18 of 18), and ``signoff run signoff/felloe_eq_eco.toml --release``
ended ``SIGNOFF PASS felloe_eq_eco: 31 passed; not applicable: antenna,
rebuilt, levels`` (record 18 of 18). The ECO's database was rebuilt to the
same final DEF while its first release run was going, by a top-level make
whose stage hashes differed from the sub-make's (fixed in ``2805ad0``), so
its release bars ran a second time on the settled build, with the same
verdict. The notes of release
1.2 below hold for release 1.3 too, and so does one more: no test shows the
core copy of ``FREEZE`` losing its reset, because ``CTRL`` is always resent
before the core accepts traffic.

Release 1.2
-----------

What the release rests on
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Layout and sign-off commit
     - ``d5f8e6c``; the release commit adds the records and documents of
       this page and is tagged ``v1.2``
   * - Whole run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that
       commit into an empty build folder (run r17,
       ``runs/r17_hold_recovery.rst``)
   * - Its verdict
     - ``SIGNOFF PASS felloe_eq: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, record``
   * - Release bars
     - ``signoff run signoff/felloe_eq.toml --release`` on the same build,
       in the same checkout, with ``runs/signoff.csv`` as r17 recorded it:
       ``SIGNOFF PASS felloe_eq: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels`` (the record check passed 18 of 18 items)
   * - Own checks
     - ``make signoff`` ran them after the command and they passed:
       four-state reset check, probe runs, pass-through pin order, layout
       figures and scan shift (16 of 16 chains)
   * - RTL and constraints
     - as in release 1.1: freeze at ``bc7cb49`` (``LANES`` = 12), ``eq_reduce``
       loaded word by word since ``b6d31a9``; clocks, uncertainties,
       derates, port budgets and modes unchanged
   * - Testbench
     - as in release 1.1, unchanged

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the layout flow changed (``doc/floorplan.rst``):

* the scan chains are stitched again after the clock tree, in the order of
  the tree, so that consecutive flops share a leaf; each chain keeps its
  clock, ports and length, and the order within a chain is new, so take it
  from this release's scan chain file;
* hold repair aims 3 ps above the 8 ps uncertainty (10 ps before) and may
  use the kit's delay cells;
* placement no longer keeps the synthesized netlist's buffers out of
  repair, only the port buffers;
* each SRAM is clocked from the net above its leaf, together with the
  leaf's registers;
* the routed repair keeps 10 ps of setup in hand (5 ps before).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r13)
     - Release 1.2 (r17)
   * - Hold buffers
     - 16,005
     - 3,104
   * - Placed cells without macros, taps and fill
     - 114,188
     - 100,236
   * - Worst setup at SS
     - +23.0 ps
     - +15.6 ps
   * - Worst hold at SS and FF
     - +33.1 ps, +10.6 ps
     - +33.3 ps, +9.7 ps
   * - Clock slew at TT
     - 30.7 ps
     - 26.8 ps
   * - Port registers from the mean clock arrival at SS
     - 8.2 ps
     - 17.2 ps
   * - Power at TT, total (estimate)
     - 126.6 mW
     - 125.4 mW
   * - Power without the SRAM macros
     - 26.3 mW
     - 25.1 mW
   * - Static IR drop, VDD and VSS
     - 1.17%, 0.92%
     - 1.17%, 0.86%
   * - SLVT cells
     - 21.0%
     - 23.1%
   * - DRC, LVS, routing
     - 0
     - 0

What is signed off and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the ``signoff`` command passed on r17 or had nothing to
judge, and ``signoff/pending`` is empty. Checks with nothing to judge:
frozen (the configuration freezes nothing), antenna (the kit has no antenna
rules), rebuilt (no rebuilt view is listed), levels (no macro is a hardened
block) and record (it writes figures and compares none).

What the run leaves open, as its notes say (``runs/r17_hold_recovery.rst``):

* the rtl check compares 856 of 62,820 points by 20,000 random cycles, not
  by proof;
* the DRC deck ran on 114 of the die's 570 windows;
* the SRAM macros have no layout, and the kit has no LVS deck, so LVS traced
  wires and vias to the cells' pins and extracted no device;
* two mutants (94 and 112) are reached by no test of this RTL.

The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have a
typical-only timing view and no layout. Every timing path that starts or
ends at an SRAM pin, the clock insertion of the SRAM clock pins, the power
of the workload run and the static IR drop (for which the analysis adds
3 mW for each ``fakeram_256x128`` and 2 mW for each ``fakeram_256x64``)
rest on that view and are estimates, and so are the block's timing models,
which contain those paths. The IR drop also rests on the bump feed stated
in the integration notes.

Views and pass-through bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` and ``make passthru-report`` ran on layout g03, whose final
DEF is bit-identical (MD5) to r17's, and read the views back as the parent
reads them (``PASS``). Stage 1 of the pass-through bus sits 13.2 um from the
west edge and stage 2 13.8 um from the east edge; the smallest segment slack
is +10.0 ps of hold at FF into stage 1, and the smallest setup slack +78.4 ps
at SS on the same segment. The pin order of the bus is the same on both
edges in the abstract and the final DEF.

Release 1.1
-----------

Release 1.1 (tag ``v1.1``, commit ``0708005``) was made from run r13, the
rebuild of commit ``9dc3701`` by ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout: ``SIGNOFF PASS`` with 29 checks passed, and the release bars
on the same build ``SIGNOFF PASS`` with 30 (``runs/r13_signoff.rst``). It
carried 16,005 hold buffers in 114,188 placed cells. Release 1.2 replaces it.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``, commit ``0075a34``) was made from layout r11, the
rebuild of commit ``729043d`` by ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout. That run ended ``SIGNOFF FAIL``: 25 checks passed, and
clocks, sdc, constrained and exceptions stopped when their shared constraint
audit ran out of its hour at SS (``runs/r11_release_signoff.rst``). The
release bars were not run for it. In r11 the placer had set both
pass-through stages in the east half of the crossing, 189 um and 202 um from
the west edge, and the input segment had +35.6 ps of setup at SS. Release 1.1
replaces it.
