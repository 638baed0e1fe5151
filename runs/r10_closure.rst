Closure run on the 1.6 : 1 die
==============================

Run r10 is the layout of commit ``001bda6`` and the whole sign-off run on it,
``signoff run signoff/felloe_eq.toml --record`` from a clean worktree at
commit ``515ab5d``, which differs from ``001bda6`` only in the sign-off
configuration, the pending list and the self-test. A rebuild from an empty
build folder at commit ``6144612`` gave a bit-identical final DEF. Layout r09
(commit ``132093f``) was the first layout of the new outline and is
described under IR drop below.

Each class of miss that r08 left open, or that r10 showed, is listed with its
cause, its fix and the report lines before and after.

Outline
-------

The requirements give the outline as a 1.6 : 1 rectangle, and r07 had sized
the core at 1.6 : 1, which left the die at 295.81 x 186.57 um (1.586 : 1).
``flow/floorplan.py`` now holds the cell and macro areas of the freeze
netlist and solves for the die, so later netlists no longer move the
outline. The derivation is in the floorplan document.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r10
   * - die (um)
     - 295.81 x 186.57
     - 297.216 x 185.76
   * - die area (um2, goal at most 55,300)
     - 55,190
     - 55,211
   * - die aspect (goal 1.592 to 1.608)
     - 1.586
     - 1.600
   * - starting utilization of the freeze netlist
     - 56.0% (core)
     - 55.95%

IR drop
-------

Cause. The drop check fed each net at one 2 um point a bump, and the ``VSS``
points stood 21.6 um north of the ``VDD`` points only along the straps. The
lowest ``VSS`` row of points was 45 um above the south edge, where the macro
row draws 40 mW, so the nearest ``VSS`` point to ``u_dec6`` was 28 um away
and the nearest ``VDD`` point 13 um. The feed model made most of the
difference between the rails. The grid itself carried the current on M8 and
M9 at 2.0 um in 10.8 um per net.

Fix. The feed is now the bump array that the integration notes state: a
43.2 um lattice a net, ``VSS`` offset half a pitch in both directions, a
16 um pad on every M9 strap of its net under it
(``scripts/feed_points.py``). M8 and M9 went to 8.0 um pitch, the closest
that the grid generator accepts for 2.0 um straps. A trial analysis on r07's
layout and currents (own script, not committed) gave these worst drops:

.. list-table::
   :header-rows: 1

   * - Feed and grid
     - VDD (mV)
     - VSS (mV)
   * - one point a bump, 10.8 um pitch (as r08)
     - 14.2
     - 29.1
   * - 16 um pads, symmetric lattice, 10.8 um pitch
     - 13.1
     - 9.9
   * - the same, 8.0 um pitch on M8 and M9
     - 9.7
     - 9.4
   * - the same, with M5 and M6 straps of the macros' own at 2.7 um
     - 9.3
     - 8.7

Layout r09 carried the macro straps too and ended with 96 V6 cut-spacing
markers where the core's M7 strap crosses the west edge of the first macro,
on the via arrays of the macro straps. Their gain was under 1 mV, so r10
left them out. Its global route then started from +5.0 ps of setup where
r09's had -69 ps, because the routes over the macros were free again.

.. code-block:: text

   r08  FAIL  ir  drop/VSS 4.24% (29.7 mV) at u_dec6.u_macro; VDD 2.04%
   r10  ir    VDD 1.17% (8.21 mV), VSS 0.86% (6.02 mV), both worst at u_dec4.u_macro (253.95, 23.3 um)

r10 reported ``FAIL ir`` only because the pending row for ``VSS`` still
stood: "nothing fails under the pending row felloe_eq:ir:drop/VSS: remove the
row". The row is removed.

Register pairing in the RTL check
---------------------------------

Cause. The entry that listed ``u_reduce.*`` as retimed was not true: nothing
is moved. The first attempt declared the partial-sum array in one
dimension, and r10 still failed:

.. code-block:: text

   OPEN  rtl  5 of 6 items passed
     fail registers: 720 of 19479 registers' next states differ from the RTL:
       u_reduce.accumulator[0][0] ... and 715 more
     note: 652 registers of the RTL have no partner: ... u_reduce.part[638] and 647 more
     note: 640 registers of the final netlist have no partner: u_reduce.part[0][0] ...

The array was loaded as a whole (``part <= part_next``), and the RTL reader
then names its bits over the whole array while synthesis names them by word
and bit. The accumulators, loaded word by word in a loop, pair. The
differences at the accumulators all come through the unpaired partial sums.

Fix. ``eq_reduce`` loads the partial sums word by word (commit
``b6d31a9``), and the ``[[retimed]]`` entry is gone. The RTL reader of the
check was run on the unit alone and names the registers ``part[4]`` bit 0,
as it names the accumulators. The whole run on the rebuilt layout confirms
or refutes it.

Keep-outs
---------

Cause. The floorplan check took the top of the stacked decision pairs
(86.43 um) for every column, so the row at 88.56 um above the single raw and
context macros (top 86.16 um, 2.4 um below it) counted as a keep-out. The
rows, the blockages and the document were right, and the check's geometry
was wrong.

Fix. Each column's strip starts at its own top (commit ``8087b03``). The
check passes on r07's placement and on r10's, and a new self-test moves one
cell into the west end and sees it fail.

.. code-block:: text

   before  FAIL keep-out: 145 cells in the joints, the ends and the strips above the macros, such as _098406_
   after   check_floorplan: 0 failed

Clock slew
----------

r04 had 95 register clock pins over 60 ps at TT. The tree has bounded the
sink slew since r05.

Routed ECO
----------

``make eco`` judged r10's routed database on extracted wires and found
nothing to repair ("eco: 0 violations before the ECO"), so ``eco.odb`` is the
routed database.

Other checks of r10
-------------------

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), structure, coverage, placement,
         crossings (9 of 9), equiv (6 of 6), gatesim (24 of 24), lvs, grid,
         electrical (13 of 13), parasitics, slack (45 of 45), corners (11 of 11),
         macros (11 of 11), power, drc, routing (6 of 6)

The router's own timing of r10: setup +6.4 ps at SS, hold +11.2 ps at FF,
no router marker, no global-route overflow. The views read back with setup
+7.6 ps at SS and hold +11.2 ps at FF.
