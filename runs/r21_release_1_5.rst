Release 1.5: three repairs at the ports, one new layout (run r21)
=================================================================

Release 1.4 broke three rules of the interface at its ports. A core reset of
four ``clk`` cycles that fell between two ``pclk`` edges left a core-register
access without ``apb_slverr``. The default mode gave up the update of the
section that had just left whenever the output ran slower than the input, so
a prompt decoder lost most of its updates. A ``cd_drop`` beat that raced a
first bit-plane beat cost another section its update. The three repairs went
into one RTL change, and the design was laid out again from synthesis and
signed off at both grades. Run r21 is the run that release 1.5 names.

Causes and repairs
------------------

Core reset. The APB side saw a core reset only as the level of the core's
alive flag through a two-flop synchronizer on ``pclk``, so a reset shorter
than a ``pclk`` period could fall between two edges and go unseen. The
reset core then served the request that arrived after it. Now the core stays
dead after its reset until the APB side returns, through a synchronizer of
its own, that it has seen it dead, and it is known again only once the APB
side has also seen it alive, so that a second reset cannot hide behind a
stale echo. A request that reaches the core while it is dead is not served.
A reset that begins in the last four ``pclk`` cycles of an access may still
be missed, and the interface states that window.

Give-ups under backpressure. The default mode counted every waiting slot as
available to the next first beat, and a slot entered the wait state when its
last decision was written, with up to 16 of its beats still in the egress
FIFO. The first change (``c60bcee``) began the wait state once the last beat
had left the port and counted a waiting slot only while no filled section
waited for the equalizer. That removed the loss with ``dec_ready`` one cycle
in three, but with ``dec_ready`` high 90% or 97% of the cycles a scratch
bench still lost 8 and 10 of 60 updates: for a cycle or two no slot was in
the ready state, and the next first beat gave up the section that had just
started to wait. The second change (``4cc6723``) gives up a waiting slot only
once it has waited 216 cycles. A decoder whose first corrected beat comes
within 217 cycles of the section's last output beat then never loses an
update, whatever ``dec_ready`` does. At the full input rate a waiting slot is
needed about 490 cycles after it starts to wait, so a slower decoder's update
is still given up in time and the rate is kept.

Drop race. The give-up choice left out every slot with a pending or claiming
``cd_first`` beat, drops included, so the first beat gave up the other waiting
section while the drop freed its own slot. Now a first beat in the window of
a ``cd_drop`` beat takes the dropped slot, and the drop counts as a contested
``cd_first`` beat.

Each repair has a run that fails on the release 1.4 RTL and passes now, and a
planted fault that takes it back out (``doc/design_review.rst``, rows P1 to
P3; ``tests/faults/README.rst``):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - On release 1.4
     - Planted fault
   * - ``reset_short``
     - ``APB op 73 address 04c: apb_slverr expected 1 got 0``
     - ``p1_reset_echo``
   * - ``backpressure_updates``
     - ``section 4 ... expected d=1 rel=1, got d=1 rel=0`` (``DROPPED`` and
       ``STALE`` 8)
     - none alone: either half of the P2 repair keeps this case
   * - ``backpressure_guard``
     - ``section 11 ... expected d=4 rel=12, got d=4 rel=11``
       (``DROPPED`` 11)
     - ``p2_no_guard``
   * - ``backpressure_slow``
     - ``section 4 ... expected d=6 rel=10, got d=6 rel=7`` (``DROPPED`` 8)
     - ``p2_wait_with_ready``
   * - ``drop_race``
     - ``APB op 55 address 040: read 80700ffe, expected 7fafe3f5``
     - ``p3_drop_slot``

Layouts
-------

Every layout below ran the committed flow from synthesis into one build
folder with the flow's thread count as committed. Figures are the flow's last
report at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 12 20

   * - Layout
     - Sources
     - Setup (SS)
     - Hold (FF)
     - Worst end
   * - g08
     - ``c60bcee``, the three repairs
     - -0.9 ps
     - +10.3 ps
     - head clock gate's enable
   * - g09
     - g08 with the egress's last-beat flag taken off the ``dec_ready``
       path (not committed)
     - -29.2 ps
     - +8.6 ps
     - head clock gate's enable, lanes
   * - g10
     - ``4cc6723``, with the wait guard
     - -6.2 ps
     - +9.9 ps
     - head clock gate's enable
   * - r21
     - ``02ca49a`` and later: the head clock gate in SLVT
     - +5.2 ps
     - +10.4 ps
     - pass-through input register

In g08, g09 and g10 the one end that the routed repair could not mend was
the enable of the egress head register's clock gate. It is a port path: the
enable is formed from ``dec_ready`` within that port's 300 ps budget, and the
gate sits near the clock root, about 160 ps ahead of the registers' mean
arrival, with 64 ps of setup at SS. Sign-off read g08's end at -6.8 ps, 6 ps
worse than the flow, because it counts the budget from a mean arrival 4 ps
later. The repair keeps clock gates off its list, and sizing the seven cells
of the enable gained nothing. The ECO stage now keeps rounds of any gain
(``flow/eco.tcl``; it undid its only round in g08), and the clock tree stage
gives that one gate the SLVT flavor, whose setup at SS is 24 ps shorter. The
egress's last-beat flag of g09 was meant to take a fanout off the same path;
the layout it gave was worse everywhere, and the change was dropped.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Time (UTC)
     - Step
   * - 21:15 to 21:25
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
       ``e3a9649`` into an empty build folder: synthesis (95,541 cells)
       to the final database and GDS; final DEF MD5
       ``a819fae48b4d7494701d8bd7eb0f67e9``, the same as the working
       build's, on which the figures of ``e3a9649`` had been recorded
   * - 21:25 to 22:24
     - ``signoff run signoff/felloe_eq_1g5.toml --release``: ``SIGNOFF FAIL
       felloe_eq_1g5 (not signed off): 30 passed; failed: record; not
       applicable: antenna, rebuilt, levels``. The record failed on
       ``cell_area_um2: 18154, recorded as 17784 (within 356)`` and
       ``excepted_endpoints: 376, recorded as 368 (within 0.02)``, figures of
       the placement and exceptions checks, which the recording before the
       run (slack, power, design, size, routing, bench) had left at release
       1.4's values
   * - 22:24 to 22:30
     - own checks: four-state reset check (PASS), probe (12 of 12 runs), pin
       order (PASS), layout figures (SLVT 20.5% of 28%, no signal pin or
       net above M7, port registers within 10.8 ps of the mean clock
       arrival), scan shift (16 of 16 chains)
   * - 22:30
     - the 1.35 GHz run, which would have failed the same two figures, was
       stopped
   * - 22:32 to 23:13
     - ``signoff run --only placement,constrained,exceptions --record`` for
       each grade on the same layout (``0c9d196``)
   * - 23:16 to 23:55
     - ``signoff run signoff/felloe_eq.toml --release`` in the clean
       checkout, moved on to ``0c9d196``: ``SIGNOFF PASS felloe_eq: 30
       passed; not applicable: frozen, antenna, rebuilt, levels``, record 18
       of 18, 17 of 17 planted faults
   * - 00:03 to 00:57
     - ``signoff run signoff/felloe_eq_1g5.toml --release`` in the same
       checkout and build: ``SIGNOFF PASS felloe_eq_1g5: 31 passed; not applicable: antenna, rebuilt, levels``

The vectors of ``backpressure_guard`` and ``backpressure_slow`` were then
drawn again (``151773b``), because the two runs had been inserted in the
middle of the generator's run list, whose place seeds each run, and the
committed vectors no longer regenerated. With the new draws both runs pass,
fail on the release 1.4 RTL and fail with their planted faults, and
``signoff run signoff/felloe_eq_1g5.toml --only lock,design,bench,faults``
on that commit passed lock, design, bench and faults (17 of 17). The
release-bar runs above ran the bench of ``0c9d196``.

Beside the runs, on the working build of the same layout: ``make views``
(GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC, pin,
scan and spare lists, read back) and ``make passthru-report``.

The checks of the 1.5 GHz release-bar run, as the command printed them (its
notes left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 83 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  placement    4 of 4 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  grid         7 of 7 items passed, 308 s
   PASS  crossings    9 of 9 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  frozen       4 of 4 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 715 s
   PASS  macros       11 of 11 items passed, 715 s
   PASS  lvs          7 of 7 items passed, 968 s
   PASS  power        4 of 4 items passed, 1098 s
   PASS  electrical   13 of 13 items passed, 1111 s
   PASS  parasitics   3 of 3 items passed, 1114 s
   PASS  slack        45 of 45 items passed, 1122 s
   PASS  corners      11 of 11 items passed, 1124 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  routing      6 of 6 items passed, 1933 s
   PASS  rtl          7 of 7 items passed, 2202 s
   PASS  exceptions   3 of 3 items passed, 3065 s
   PASS  clocks       16 of 16 items passed, 3065 s
   PASS  constrained  19 of 19 items passed, 3065 s
   PASS  sdc          21 of 21 items passed, 3067 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       17 of 17 items passed, 184 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL felloe_eq_1g5 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r20, 1.5 GHz
     - r21, 1.5 GHz
     - r21, 1.35 GHz
   * - Worst setup, func, SS
     - +3.0 ps
     - +6.2 ps (``pt_in_data[71]`` to ``u_passthru.west_data[71]``)
     - +80.3 ps
   * - Worst setup, func, TT / FF
     - +97.5 / +145.5 ps
     - +100.6 / +148.3 ps
     - +174.7 / +222.4 ps
   * - Worst hold, func, SS / TT / FF
     - +20.5 / +14.0 / +8.1 ps
     - +27.8 / +15.4 / +9.2 ps
     - the same paths
   * - Clock slew at registers (TT), port skew (SS)
     - 28.5 ps, 11.3 ps
     - 27.3 ps, 11.9 ps
     - the same tree
   * - Synthesized cells, placed cells
     - 94,244, 112,241
     - 95,541, 116,531
     - the same layout
   * - SLVT cells
     - 26.9%
     - 20.5% (23,835)
     - the same layout
   * - Cell area
     - 17,784 um2
     - 18,154 um2
     - the same layout
   * - Power at TT, workload run (SRAM estimate)
     - 136.31 mW (106.73 mW)
     - 136.27 mW (106.74 mW)
     - 127.70 mW (100.27 mW)
   * - Static IR drop, VDD / VSS
     - 1.255% / 0.98%
     - 1.26% (8.8 mV, at ``u_dec4``) / 1.03% (7.2 mV)
     - 1.18% (8.2 mV, at ``u_dec4``) / 0.93% (6.5 mV)
   * - Wire length
     - 1,008,987 um
     - 1,015,735 um
     - the same layout
   * - DRC, LVS, router markers
     - 0
     - 0
     - 0
   * - Coverage, lines / branches
     - 99.1% / 99.2%
     - 99.4% / 99.4%
     - the same RTL and bench
   * - Mutants, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 15 of 20
     - the same draw
   * - Planted faults
     - 13 of 13
     - 17 of 17
     - the same
   * - rtl check: points on random cycles
     - 356 of 69,609
     - 335 of 69,759
     - 335 of 69,759

The pass-through stages sit 12.4 to 20.8 um from the west edge and 14.6 to
22.1 um from the east edge. On the views, the input segment at 1.5 GHz has
+4.7 ps of setup at SS and +10.0 ps of hold at FF.

Hold buffers
------------

``make hold-report HOLD_REPORT_DB=final`` on run r21's build (hold terms at
FF), against r20 as its record gives it:

.. list-table::
   :header-rows: 1

   * - Kind
     - r20
     - r21
   * - Cells without taps and fill
     - 112,257
     - 116,547 (116,531 logic cells and the 16 macros)
   * - Scan flops in chains
     - 22,363
     - 22,413
   * - Clock gates
     - 93
     - 93
   * - Clock tree buffers
     - 1,685
     - 1,733
   * - Hold buffers
     - 3,007 in 1,929 chains
     - 3,033 in 1,819 chains
   * - Spare cells and their ties
     - 180 and 18
     - 180 and 18

The hold buffers serve flop ``D`` pins (1,853), the context macros' inputs
(847), other inputs (253), scan inputs (75) and output ports (7); a chain
that reaches two kinds counts under each. Of the 22,397 scan links from a
flop, 21,066 share a leaf net and 1,053 part one level up; 43 of the 278
that part higher took 52 hold buffers. The worst sampled hold check at FF
is +10.4 ps at a lane's scan input (``s5_thr[36]`` of lane 11) before the
repair margin is taken off.

CI
--

The submission of the release 1.5 records (``4ff357f``) failed CI, in two
steps. The route check read the route stage's reports, where the routed
layout ends at -5.30 ps of setup at SS on 5 ends before the ECO stage
repairs them (+5.23 ps after it), so it failed a layout that is met. And the
self-test, which the third lane ran once the design was placed, found no
DEF with a clock tree for its skew test, since the clock tree and routing
stages keep only databases and the final stage had not run yet. In
``d4e0695`` the route check reads the ECO stage's reports, and the third
lane runs the self-test after the route check, writing the DEF for the skew
test from the ECO stage's database.

``.ci/run`` then ran in a clean clone of ``0f98e68`` with an empty ``HOME``
on an otherwise idle machine: 25 passed, 0 failed, wall time 834 s. Its
final DEF has MD5 ``a819fae48b4d7494701d8bd7eb0f67e9``, the layout of r21.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Lane
     - Steps and times (s)
   * - Sources
     - model-test 1, vectors-check 12, feed-check 1, grades 0, docs 1,
       stage-hashes 0, bench 29, mutants 738, probe 43, bench-4state 9,
       xcheck 0 (834 s)
   * - Flow
     - place 83, check 4, cts 109, route 220, route-check 54 (the ECO
       stage), equiv-final 61 (the final stage and the routed netlist's
       equivalence), equiv 32, pin-order 2, layout-check 98, scan-shift 41
       (704 s)
   * - Placed
     - placed 85 (waiting), early 246, routed 140 (waiting), selftest 209
       (680 s)

What failed or went unchecked
-----------------------------

* The first 1.5 GHz release-bar run failed on the record alone, as above;
  its second run, with the renewed figures, passed.
* The layout of g09 was dropped; its change was never committed.
* CI failed on the submission of ``4ff357f``, as above; the route check and
  the self-test's lane were mended in ``d4e0695``.
* A scratch bench with ``dec_ready`` high 97% of the cycles fired the
  assertion that the first output beat leaves within 12 cycles of the first
  raw read, in a case where ``dec_ready`` was low in the cycle of the read
  itself, which its antecedent does not rule out. No run of the bench
  reaches it, and the assertion was left as it is.
* No run shows a first beat winning a slot that a claim in its window
  wants: under the wait guard a first beat that must give up a slot always
  has a second waiting slot.
