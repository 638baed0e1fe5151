Release 1.4: the 1.5 GHz grade from one clean checkout (run r20)
================================================================

Run r20 is the run that release 1.4 names: one ``make
signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``8a264dc``
(the RTL freeze of the grade) into an empty build folder, beside the locked
limits as a new user's checkout stands, then the release bars of both
configurations on that build. ``make signoff`` builds the layout from
synthesis to the merged GDS, signs it off at 1.5 GHz
(``signoff/felloe_eq_1g5.toml``), runs the own checks, and signs the same
layout off at 1.35 GHz (``signoff/felloe_eq.toml``). The pipeline change
that the grade needs is described in ``doc/speed_grade.rst``; the trials
that led to it are placement probes p09 to p11 and routed layouts g06 and
g07 in ``runs/runs.csv``.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Time (UTC)
     - Step
   * - 04:02 to 04:17
     - ``make signoff SIGNOFF_ARGS=--record``: synthesis (94,244 cells),
       floorplan, placement with the spare cells, clock tree, routing, the
       ECO stage (nothing to mend) and the final database and GDS; final
       DEF MD5 ``7a148db44f196509d335159cc145b131``, the same as g07's,
       built earlier in another build folder from ``7eb0d7d``
   * - 04:17 to 05:22
     - ``signoff run signoff/felloe_eq_1g5.toml --record``: ``SIGNOFF PASS
       felloe_eq_1g5: 30 passed; not applicable: antenna, rebuilt, levels,
       record`` (record: 16 figures written, not compared, as ``--record``
       does); the constraint audit behind ``clocks``, ``sdc``,
       ``constrained`` and ``exceptions`` ran from 04:39 to 05:19
   * - 05:22 to 05:28
     - own checks: four-state reset check (PASS), probe (12 of 12 runs),
       pin order on the DEF (PASS), layout figures (SLVT 26.9% of 28%, no
       signal pin or net above M7), scan shift (16 of 16 chains)
   * - 05:28 to 06:57
     - ``signoff run signoff/felloe_eq.toml --record``: ``SIGNOFF PASS
       felloe_eq: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, record``; ``make signoff`` ended with status 0 (all three
       steps 0). It shared the machine with ``make views`` and a CI run, so
       its constraint audit (05:55 to 06:53) took longer
   * - 06:58 to 08:14
     - ``signoff run signoff/felloe_eq_1g5.toml --release``, with the
       recorded figures committed (``5bc6125``, checked out in the same
       clone): ``SIGNOFF PASS felloe_eq_1g5: 31 passed; not applicable:
       antenna, rebuilt, levels`` (record 18 of 18); the same final DEF and
       GDS (SHA-256 ``62ff13d97e4dac0b`` and ``0e8dc361420c6165``) and the
       same figures as the first run
   * - 08:14 to 09:26
     - ``signoff run signoff/felloe_eq.toml --release``: ``SIGNOFF PASS
       felloe_eq: 30 passed; not applicable: frozen, antenna, rebuilt,
       levels`` (record 18 of 18); the same final DEF and GDS and the same
       figures as the first run

Beside the runs, on the same build: ``make hold-report`` (hold buffers by
end pin, below) and ``make views`` from 05:28 to 05:42, which wrote the
GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, both modes'
SDC of each grade, pin, scan and spare lists, and read them back
(``views_readback: PASS``); ``scripts/check_pin_order.py`` passed on the
abstract LEF and the final DEF.

The checks of the 1.5 GHz run, as the command printed them (its notes left
out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 96 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  grid         7 of 7 items passed, 338 s
   PASS  crossings    9 of 9 items passed, 389 s
   PASS  equiv        6 of 6 items passed, 558 s
   PASS  frozen       4 of 4 items passed, 652 s
   PASS  macros       11 of 11 items passed, 858 s
   PASS  gatesim      24 of 24 items passed, 862 s
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  lvs          7 of 7 items passed, 1219 s
   PASS  electrical   13 of 13 items passed, 1312 s
   PASS  parasitics   3 of 3 items passed, 1321 s
   PASS  slack        45 of 45 items passed, 1332 s
   PASS  corners      11 of 11 items passed, 1336 s
   PASS  power        4 of 4 items passed, 1516 s
   PASS  drc          3 of 3 items passed, 1669 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  routing      6 of 6 items passed, 2355 s
   PASS  rtl          7 of 7 items passed, 2506 s
   PASS  exceptions   3 of 3 items passed, 3715 s
   PASS  clocks       16 of 16 items passed, 3716 s
   PASS  constrained  19 of 19 items passed, 3716 s
   PASS  sdc          21 of 21 items passed, 3719 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 220 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS felloe_eq_1g5: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures
-------

Release 1.3's figures are those of run r19 (its ECO configuration, which is
the released part). r20 is one layout, signed off at each grade.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r19, 1.35 GHz
     - r20, 1.5 GHz
     - r20, 1.35 GHz
   * - Worst setup, func, SS
     - +15.6 ps
     - +3.0 ps
     - +77.1 ps
   * - Worst setup, func, TT / FF
     - not recorded
     - +97.5 / +145.5 ps
     - +171.6 / +219.6 ps
   * - Worst hold, func, SS / TT / FF
     - +33.3 / not recorded / +9.7 ps
     - +20.5 / +14.0 / +8.1 ps
     - +20.5 / +14.0 / +8.1 ps (the same paths)
   * - Worst hold, shift, FF
     - not recorded
     - +7.7 ps
     - +7.7 ps
   * - Slack items, both modes, SS TT FF
     - 45 of 45
     - 45 of 45
     - 45 of 45
   * - Clock slew at registers / skew / port skew (SS)
     - 26.7 ps / not recorded / 17.2 ps
     - 28.5 / 20.1 / 11.3 ps
     - the same tree
   * - Synthesized cells (sign-off's count)
     - 85,135 (base), 85,091 (ECO synthesis)
     - 94,244
     - the same netlist
   * - Placed cells without taps and fill (router's count)
     - 100,289
     - 112,241
     - the same layout
   * - SLVT cells
     - 23.1%
     - 26.9% (30,210)
     - the same layout
   * - Cell area, utilization of the core
     - 15,955 um2
     - 17,784 um2; 65.5% with taps and macros
     - the same layout
   * - Power at TT, workload run (SRAM estimate)
     - 125.38 mW (100.3 mW SRAM)
     - 136.31 mW (106.73 mW SRAM)
     - 127.74 mW (100.26 mW SRAM)
   * - Static IR drop, VDD / VSS
     - 1.17% / 0.86%
     - 1.255% (8.78 mV, at ``u_dec4``) / 0.98% (6.84 mV)
     - 1.17% (8.21 mV, at ``u_dec4``) / 0.88% (6.17 mV)
   * - Wire length, vias
     - 955,505 um
     - 1,008,987 um, 1,220,197 vias
     - the same layout
   * - DRC, LVS, router markers
     - 0
     - 0
     - 0
   * - Die
     - 55,211 um2
     - 55,211 um2 (297.216 x 185.76 um)
     - the same layout
   * - Frozen ports, pins, pin order, outline against release 1.3
     - (not a check of release 1.3)
     - 0 changes each
     - not a check of the 1.35 GHz configuration
   * - Sustained rate, first-beat latency
     - 1.00, held
     - 1.00, held
     - 1.00, held
   * - rtl check: points on random cycles
     - 501 of 62,850
     - 356 of 69,609
     - 867 of 69,609

At both grades the worst setup end is a pass-through input register
(``pt_in_data[64]`` to ``u_passthru.west_data[64]`` at SS), a port path
inside the 370 ps budget of the pass-through bus, which the pipeline change
does not touch; at 1.5 GHz it leaves 3.0 ps. The worst hold end in the
functional mode is a lane's scan input (``eq_t_left255[2]`` to
``s3_minus2_column[41]``), and in the shift mode at FF the APB reset input
(``presetn`` to ``u_apb.reset_local_n``), at both grades.

Cells and kinds
~~~~~~~~~~~~~~~

``make hold-report`` on the final database (hold terms at FF), against release 1.2's layout as run r17 measured it
(release 1.3 adds 58 cells to it):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.2 (r17)
     - r20
   * - Cells without taps and fill
     - 100,252
     - 112,257 (112,241 logic cells and the 16 macros)
   * - Scan flops in chains
     - 20,111
     - 22,363
   * - Clock gates
     - 93
     - 93
   * - Clock tree buffers
     - 1,519
     - 1,685
   * - Hold buffers
     - 3,104 in 2,003 chains
     - 3,007 in 1,929 chains
   * - Spare cells and their ties
     - none
     - 180 and 18

The hold buffers serve flop ``D`` pins (2,034), the context macros' inputs
(742), other inputs (177) and scan inputs (55). The worst sampled hold check
at FF is +9.6 ps at a lane's scan input (``eq_t_left255[2]``) before the
repair margin is taken off.

The RTL change costs 9,783 synthesized cells against release 1.3's function
synthesized at the same period (p09, 84,461 cells), 11.6%; most of them are
the fourteen 14-bit subtractions that each lane's last two stages now form,
the registered ``c[-2]`` column and the registered reliability table
(``doc/speed_grade.rst``).

Power
~~~~~

The workload run of the bench at TT, on the one layout. Release 1.3's
figure is r19's; its parts other than the SRAM macros were not recorded.

.. list-table::
   :header-rows: 1

   * - mW
     - r19, 1.35 GHz
     - r20, 1.35 GHz
     - r20, 1.5 GHz
   * - Total
     - 125.38
     - 127.74
     - 136.31
   * - SRAM macros (estimate)
     - 100.3
     - 100.26
     - 106.73
   * - Cells
     - 25.1
     - 27.47
     - 29.59
   * - of which clock / sequential / combinational
     - not recorded
     - 6.36 / 11.40 / 9.71
     - 6.89 / 12.33 / 10.37
   * - Leakage
     - not recorded
     - 2.46
     - 2.46

At 1.35 GHz the new layout draws 2.36 mW (1.9%) more than release 1.3,
all of it in the cells (+9.4%): 9,783 more synthesized cells, 2,252 more
scan flops, 166 more clock tree buffers and 3.8 points more SLVT. The SRAM
macros draw the same. At 1.5 GHz the same layout draws 8.58 mW (6.7%) more
than at 1.35 GHz and 10.93 mW (8.7%) more than release 1.3. The workload
takes 14,035 ns at 1.5 GHz against 14,400 ns at 1.35 GHz, because its APB
traffic runs at 100 MHz at both grades, so its energy rises by 4.0%
(1,913 nJ against 1,839 nJ) while the core's cycles come 11% faster; the
macros' share rises by 6.5% and the cells' by 7.7%.

Spare cells
~~~~~~~~~~~

Placement put the 18 groups of 10 cells, each with its tie cell, at these
anchors (um, from the die's lower left corner); every spare cell lies within
3.4 um of its anchor, and ``build/felloe_eq/spare_cells.csv`` lists each
cell's place.

.. list-table::
   :header-rows: 1

   * - Group
     - Anchor
     - Group
     - Anchor
   * - ``lane0``
     - 148.5, 135.5
     - ``lane9``
     - 108.1, 128.2
   * - ``lane1``
     - 115.8, 125.8
     - ``lane10``
     - 146.7, 126.9
   * - ``lane2``
     - 142.8, 129.9
     - ``lane11``
     - 130.2, 140.1
   * - ``lane3``
     - 116.5, 137.7
     - ``slot``
     - 96.7, 103.4
   * - ``lane4``
     - 110.3, 137.7
     - ``ctx0``
     - 109.1, 88.6
   * - ``lane5``
     - 132.9, 136.3
     - ``ctx1``
     - 139.6, 88.6
   * - ``lane6``
     - 109.0, 135.8
     - ``ctx2``
     - 157.4, 88.6
   * - ``lane7``
     - 121.3, 131.8
     - ``ctx3``
     - 187.9, 88.6
   * - ``lane8``
     - 111.2, 122.8
     - ``apb``
     - 153.0, 169.3

The lane groups sit between x = 108 and 149 um because the placer mixes the
twelve lanes in the middle of the logic band; each group is at the centroid
of its own lane's cells.

What failed on the way
----------------------

* ``make hold-report`` stopped at the first spare scan flop, whose scan
  input is tied low rather than driven by a chain (``hold_report: SI of
  spare_lane0_sdfh_0 is driven by logic spare_lane0_tielo``). Commit
  ``edefc84`` counts spare cells apart; the report above is from that
  script on r20's build (the file is not an input of any stage or check).
* Planted fault C4 applied to the rolled-in APB unit only with fuzz 2
  (``patch -p1`` took it at the right place; ``git apply`` refused it).
  Commit ``2740228`` rebases it so it applies exactly. r20's fault check
  used the committed patch of ``8a264dc`` and caught it.

CI
--

``.ci/run`` ran on clean clones with an empty home folder, each while a
sign-off run shared the machine. All three passed every step. Times in seconds:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clone, time
     - Sources lane
     - Flow lane
   * - ``edefc84``, 05:27 to 06:11, beside the 1.35 GHz run and ``make
       views``: 23 of 23 steps in 2,647 s
     - model-test 1, vectors-check 10, feed-check 0, grades 1, docs 2,
       stage-hashes 0, bench 39, mutants 1,144, probe 96, bench-4state 27,
       xcheck 0 (1,320 in all)
     - place 140, check 8, early 537, cts 606, route 326, route-check 1,
       equiv-final 209, equiv 74, pin-order 2, layout-check 171, scan-shift
       93, selftest 480 (2,647)
   * - ``7930d49``, 07:41 to 08:13, beside the last 33 minutes of the
       1.5 GHz release bars: 23 of 23 steps in 1,929 s
     - model-test 1, vectors-check 12, feed-check 0, grades 1, docs 2,
       stage-hashes 0, bench 50, mutants 847, probe 82, bench-4state 14,
       xcheck 0 (1,009)
     - place 152, check 6, early 310, cts 331, route 204, route-check 1,
       equiv-final 214, equiv 63, pin-order 3, layout-check 173, scan-shift
       100, selftest 372 (1,929)
   * - ``7930d49``, 08:53 to 09:25, beside the constraint audit and the
       fault check that end the 1.35 GHz release bars: 23 of 23 steps in
       1,909 s
     - model-test 1, vectors-check 13, feed-check 0, grades 0, docs 2,
       stage-hashes 0, bench 49, mutants 860, probe 65, bench-4state 14,
       xcheck 0 (1,004)
     - place 170, check 7, early 358, cts 326, route 154, route-check 0,
       equiv-final 154, equiv 49, pin-order 3, layout-check 179, scan-shift
       98, selftest 411 (1,909)

CI therefore takes about 32 minutes at this size, over the 30 minutes it
is meant to stay within; no run was made on a machine with nothing else
running. The flow lane sets the time: against release 1.3's run on an
otherwise idle machine (flow lane 1,018 s), the early check (358 s against
149), the clock tree (326 against 144) and the project's negative tests
(411 against 148) take two to three times as long on the grade's 12%
larger netlist at the shorter period, while the sources lane ends after
about 1,000 s. The
plain remedy, not made in this release, is a third lane that starts the
early check and the negative tests once placement is saved, beside the
clock tree and routing. This is listed below as open.

Seen and left open
------------------

* The SRAM macros have typical-only views and no layout, so timing through
  them, their power and the IR drop are estimates, as in every release.
* The rtl check rests 356 (1.5 GHz run) and 867 (1.35 GHz run) of 69,609
  compare points on 20,000 random cycles in 64 runs rather than on proof;
  the first points that each run names are lane 0's ``u3_left_sum``
  (1.5 GHz) and ``decision`` (1.35 GHz) bits. The equivalence check of the routed netlist against the
  synthesized one proved all 22,371 registers.
* The DRC deck ran on 114 of the die's 570 windows, which the command
  draws; 110,123 markers of 16 rules that stock blocks break too were not
  judged.
* Seven mutants survive the sign-off bench; the probe catches six of them
  and none catches the corrected-data transposer's advance term
  (``tb/README.rst``, Mutants).
* No test shows the core copy of ``FREEZE`` losing its reset, because
  ``CTRL`` is always resent before the core accepts traffic.
* At 1.5 GHz the worst setup end is a pass-through input register, 3.0 ps
  inside the 370 ps budget of the pass-through bus. The top level's
  pass-through wiring has to meet the budget of the integration notes at
  this grade too; nothing in the block leaves more margin there.
* CI takes about 32 minutes (three runs above, each beside a sign-off
  run), over its 30-minute target.
* The spare cells were placed and checked for count, ties and chain
  membership; no metal-only change has used them yet.
