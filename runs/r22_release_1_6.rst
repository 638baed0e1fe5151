Release 1.6: the first-beat latency assertion mended, layout r21 kept (run r22)
===============================================================================

Release 1.5 carried one fault that a simulation shows at its ports: the RTL
assertion ``a_first_beat_latency`` in ``eq_slot_ctrl`` failed on legal input
and stopped the run, although every output beat was right. The assertion is
not synthesized, so the mend leaves the netlist as it was. Run r22 shows
that, rebuilds layout r21 from a clean checkout and signs it off again at
both grades. It is the run that release 1.6 names.

Cause
-----

The requirements bound the first output beat to 12 cycles after the
section's first raw read, without backpressure (specification, Pipeline and
latency). The assertion applied that bound to every first raw read with
``credits`` of 3 or more, taken to mean at most 12 beats ahead of the first
beat, and to the 12 cycles after it in which ``dec_ready`` was high. Two
things were wrong:

* ``credits`` counts a beat as returned one cycle after it leaves the port
  (``beat_sent`` is a register). With ``dec_ready`` low in the cycle before
  the read, no beat left in that cycle and 13 beats were still ahead with
  ``credits`` at 3.
* ``dec_ready`` in the cycle of the read was not looked at. With it low, only
  11 beats can leave before the 12th cycle.

Both cases need the reader to wait for the next section for two cycles (or
three, with two cycles of ``dec_ready`` low) behind an egress FIFO that an
earlier stall has filled, which is why random runs meet them rarely.

The mend (``cb22e26``) counts the beats ahead exactly, as
``CREDITS - credits - beat_sent``, requires at most 12 of them, and applies
the bound only where no beat is held back at the port (``dec_valid`` high,
``dec_ready`` low) from the read until the first beat leaves. The slot
control takes ``dec_valid`` for the assertion alone.

The new test
------------

``latency_backlog`` (``tb/README.rst``) runs twelve sections of two blocks in
the default mode. A 40-cycle stall in every output fills the egress FIFO, so
the reader runs 16 beats ahead of the port; each next section is offered a
set number of cycles after the previous output's first beat, which sets how
long the reader waits for it; and ``dec_ready`` falls for one or two cycles
around the next section's first raw read. It shares the run
``apb_race,latency_backlog`` in both grades' design descriptions, since
sign-off takes twelve runs at most.

What each section met, read from a scratch copy of the RTL with display
statements added (Verilator, 740.7 ps). Cycles count from the test's start;
"after read" is the cycles from the first raw read to the first beat leaving
the port:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 14 12 14 14

   * - Section
     - Offered, ``dec_ready`` low
     - First read
     - Ahead
     - Held at read
     - After read
     - Release 1.5
     - Mended
   * - 1, 2
     - 12
     - 4207, 4503
     - 14
     - no
     - 14
     - not applied
     - not applied
   * - 3
     - 16
     - 4799
     - 13
     - no
     - 13
     - not applied
     - not applied
   * - 4
     - 17
     - 5096
     - 12
     - no
     - 12
     - holds
     - holds
   * - 5
     - 17, beat 243 (cycle before the read)
     - 5392
     - 13
     - no
     - 13
     - **fails**
     - not applied
   * - 6
     - 17, beat 244 (cycle of the read)
     - 5689
     - 12
     - yes
     - 13
     - **fails**
     - not applied
   * - 7
     - 17, beat 245 (cycle after the read)
     - 5985
     - 12
     - no
     - 13
     - not applied
     - not applied
   * - 8
     - 18
     - 6283
     - 11
     - no
     - 12
     - holds
     - holds
   * - 9
     - 18, beat 244 for two cycles
     - 6580
     - 12
     - yes
     - 13
     - **fails**
     - not applied
   * - 10
     - 17, beat 243
     - 6876
     - 13
     - no
     - 13
     - **fails**
     - not applied
   * - 11
     - 22
     - 7178
     - 7
     - no
     - 12
     - holds
     - holds

Section 0 starts with the output idle and leaves its first beat 12 cycles
after its read. Sections 4 and 8 leave theirs exactly 12 cycles after the
read with the bound applied, so a first beat one cycle later fails the
mended assertion there.

On the release 1.5 RTL (``git archive`` of ``0bdce1e``) with the new
vectors, the four-state simulator reports four assertion failures in
``latency_backlog`` at both 666.6 ps and 740.7 ps (sections 5, 6, 9 and 10;
the first at 4,003,030 ps at 740.7 ps) and exits 1, and Verilator stops at
the first. On the mended RTL the run passes in both simulators.

The mended assertion was seen to fail on bad input, each in a scratch copy,
with ``latency_backlog`` in the four-state simulator at 666.6 ps:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Result
   * - bound on the beats ahead raised from 12 to 13
     - 3 failures (sections 3, 5 and 10)
   * - no check of a held beat in the cycle of the read
     - 2 failures (sections 6 and 9)
   * - a fault in the egress that sends every beat through its FIFO (one
       cycle later)
     - the assertion fails first (section 4), then the FIFO overflow
       assertion and the watchdog

Netlist and layout
------------------

* Synthesis of the mended RTL gives a netlist equal to layout r21's byte for
  byte (``synth.v`` MD5 ``a2d3f8efc9d595922b6d01f3dc4eef81``), so no stage
  after synthesis reruns.
* The equivalence checks ran on r21's own netlists (from its clean build)
  against ``rtl/files.f`` of ``cb22e26``: the synthesized netlist and the
  routed netlist, scan held off, both ended EQUIVALENT, exit 0
  (``tools/logs/equiv_r22.txt``). No new layout or ECO was needed.
* ``make final`` in a clean clone of ``fbba602`` into an empty build folder
  (03:14 to 03:21, the flow's thread count as committed) rebuilt the layout:
  final DEF MD5 ``a819fae48b4d7494701d8bd7eb0f67e9``, r21's. The flow's ECO
  stage reported r21's figures (hold at FF +10.42 ps, 0 failing ends).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--release`` in the same checkout and build
(03:28 to 04:55 on 2026-12-24, nothing else heavy on the machine) ran the
1.5 GHz release bars, the own checks, then the 1.35 GHz release bars, all on
the rebuilt layout, and exited 0:

.. code-block:: text

   SIGNOFF PASS felloe_eq_1g5: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both records passed 18 of 18 against ``runs/signoff.csv`` as r21 wrote it,
with no figure recorded again, and the faults check caught 17 of 17 planted
faults in each. The own checks passed: four-state reset check, probe (12 of
12 runs), pin order, layout check and scan shift (16 of 16 chains).

Every figure in the two reports (``report.json``) equals the one in r21's
release-bar reports but the RTL simulation's wall time; coverage stays at
99.44% of lines and branches with ``latency_backlog`` in the bench. The rtl
check's note rests 338 of 69,759 compare points on random cycles, where
r21's rested 335. The checks of the 1.5 GHz run, as the command printed
them (notes left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  bench        16 of 16 items passed, 62 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  frozen       4 of 4 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  crossings    9 of 9 items passed, 296 s
   PASS  gatesim      24 of 24 items passed, 469 s
   PASS  macros       11 of 11 items passed, 596 s
   PASS  electrical   13 of 13 items passed, 618 s
   PASS  parasitics   3 of 3 items passed, 620 s
   PASS  slack        45 of 45 items passed, 626 s
   PASS  corners      11 of 11 items passed, 628 s
   PASS  lvs          7 of 7 items passed, 668 s
   PASS  power        4 of 4 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  drc          3 of 3 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1184 s
   PASS  routing      6 of 6 items passed, 1488 s
   PASS  rtl          7 of 7 items passed, 1625 s
   PASS  exceptions   3 of 3 items passed, 2316 s
   PASS  constrained  19 of 19 items passed, 2316 s
   PASS  clocks       16 of 16 items passed, 2317 s
   PASS  sdc          21 of 21 items passed, 2317 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       17 of 17 items passed, 159 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS felloe_eq_1g5: 31 passed; not applicable: antenna, rebuilt, levels

Other checks
------------

On the working tree of ``cb22e26``: ``make bench`` (lock, design, bench at
1.5 GHz) passed, 16 of 16 bench items; ``make probe`` passed 12 of 12 runs;
``make bench-4state`` passed 12 of 12 runs; ``make mutants`` passed coverage
(3 of 3) and mutants (2 of 2) with the same eight survivors as release 1.5
(19, 21, 24, 90, 91, 95, 106, 112). Every planted fault still applies to the
changed RTL.

CI: ``.ci/run`` in a clean clone of ``b13eae6`` (the records of this run),
with ``HOME`` an empty folder and nothing else running, passed 25 of 25
steps in 798 s (the sources lane's mutants 716 s; the flow lane's place 75,
cts 96, route 209, route-check 74, equiv-final 87 and layout-check 116 s;
the third lane's early check 209 and self-test 308 s, 28 of 28 negative
tests). Its final DEF has r21's MD5 ``a819fae4``. Later commits change
records only.

Open
----

As in release 1.5: the SRAM macros have typical-only views and no layout,
so figures through them are estimates; the rtl check rests 338 of 69,759
points on random cycles; the DRC deck ran on 114 of 570 windows; eight
mutants survive the sign-off bench (six caught by the probe); no test shows
the core copy of ``FREEZE`` losing its reset; the testbench has no run of a
first beat winning a slot that a claim in its window wants. The reason that
run r21's record gives for that gap, that the wait guard always leaves such
a first beat a second slot, is not true of the design: with a block's
sections 0 to 2 output, section 3 held in the output after its first beat,
section 1's last corrected beat held back and section 2's last beat less
than 216 cycles old, section 0's ``cd_first`` beat and the first beat of
section 4 in one window leave only section 0's slot to give up, and the
first beat takes it (``DROPPED`` and ``STALE`` each increment, as the
specification's contested-slot rule says). It is reasoned here, not run.
