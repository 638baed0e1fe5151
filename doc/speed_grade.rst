1.5 GHz speed grade
===================

The 1.5 GHz grade of ``felloe_eq`` runs ``clk`` at 666.6 ps and drops into
the slot of the 1.35 GHz macro: the die, every pin and the pass-through bit
order are those of release 1.3. One layout serves both grades. It is closed
at 666.6 ps, and the 1.35 GHz limits sign off the same layout. The function
seen at the ports does not change: ``LANES`` stays 12, a lane delivers one
cell per cycle bit-exact to the model, and the two latencies that the
architecture fixes still hold (see :doc:`specification`, Pipeline and
latency).

This page gives the pipeline changes that the faster clock needs, each with
the report that calls for it.

Why the pipeline changes
------------------------

Release 1.3's sources were synthesized and placed at 666.6 ps with the flow
of release 1.3 (placement probe p09, ideal clocks, repair on). Placement ended
at -28.0 ps worst setup with 50 failing endpoints, every one inside a lane,
and with 31.2% SLVT cells against the bound of 28%. The failing endpoints
group by stage:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count in the 50 worst
     - Worst slack
     - Path
   * - ``decision``
     - 18
     - -28.0 ps
     - decision loop: ``s4_first`` selects ``c[-1]``, subtract, slice
   * - ``out_rel``
     - 15
     - -24.1 ps
     - threshold chosen by the decision, subtract, saturate, minimum
   * - ``u3_error``
     - 6
     - -21.8 ps
     - update firing: four coefficient terms and the mean in one cycle
   * - ``s3_partial``
     - 6
     - -23.0 ps
     - firing: tail select, ``t`` select, two coefficient terms
   * - ``s4_partial``
     - 5
     - -19.6 ps
     - ``-2`` term chosen by ``d(k-2)``

In the routed 1.35 GHz layout (run r18) the worst endpoints at global route
were the context macros' write data pins (-38.5 ps at 740.7 ps). Their path
runs from the arbiter's ``op`` register through the 512-bit select between
the write-back word and the APB word, then a hold buffer, into ``wd_in``.

Changes
-------

L1, thresholds moved to the partial value
    Cell k's partial value ``p`` (with its +1, +2 and -2 terms) is
    registered one stage ahead of its slicing, as before. In the last stage
    the seven differences ``p - thr[i]`` are formed while ``d(k-1)`` (or
    ``t(255)`` of the left neighbor at a segment start) selects
    ``c[-1][d(k-1)]``, and each difference is compared with the selected
    coefficient. Threshold ``i`` is reached when ``p - thr[i] >= c``, which
    is ``v >= thr[i]`` for ``v = p - c``, and the count of reached thresholds
    is the decision. The subtraction leaves the loop, which is then the
    coefficient select, one comparison and the count. ``v(k)`` itself is
    formed beside the loop for the reliability. Lane 0's cell 0 takes no
    ``c[-1]`` term, and the select is forced to 0 there, so that no unknown
    value reaches the decision in a four-state simulation. The values cannot
    wrap: ``p`` lies in -1533 to 2528 and ``v`` in -2044 to 3040, within the
    13-bit range, and the differences take 14 bits.

L2, reliability from two differences
    The seven differences ``v - thr[i]`` are formed in parallel in the
    reliability stage while the decision selects which two bound it, so the
    threshold select no longer precedes the subtraction. Magnitude, shift,
    saturation and minimum follow as before, the magnitude of a negative
    difference as its inverse with the 1 added after the shift. The stage
    takes its thresholds and shift from registers loaded with the cell's
    parity one stage earlier, so no parity select precedes the subtraction
    either. No cycle is added.

L3, firing in two steps
    Cell k's +1 term is subtracted in the cycle that moves cell k into the
    last place of the neighbor window (the cell k+1 then holds ``t(k+1)``),
    and the result travels with the cell. At firing only the +2 term remains.
    The two tail cells (254 and 255) get their +1 term in the cycle before
    they fire, from ``t(255)`` and ``t_right0``, with the table of the tail's
    parity (the cell at ``s2`` may already belong to the next section). The
    last lane's cell 255 has no +1 term, as before.

L4, the -2 column ahead
    The ``c[-2]`` column of the cell's parity is registered at firing, so the
    -2 term needs only the select by ``d(k-2)`` (or ``t(254)``, ``t(255)``).
    Lane 0's cells 0 and 1 take no -2 term, as before.

U1, update error in two sums
    The update firing stage subtracts the mean and the two left terms from
    the code, adds the two right terms into a second sum, and registers both
    sums in ``u3`` in place of the error. The next stage takes their
    difference, its magnitude and its power of two. All coefficients are
    still read in the firing cycle, so the update table changes at the same
    cycles as before, and no cycle is added.

C1, context write data from registers
    For a ``CTX_DATA`` write, the APB word is merged into the quarter that
    the register access reads as the quarter is loaded. A read loads the
    quarter unchanged, since its data is returned from that register (the
    read data of a write is never seen, because APB returns 0 for writes).
    Each macro's write data is chosen by a register
    of its own (four copies) between the write-back word and the merged
    APB word. The write enables, addresses and step counts do not change.

Effect
------

The table compares release 1.3's sources with the changed RTL at 666.6 ps,
each synthesized and laid out by the same flow (runs in ``runs/runs.csv``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesized cells
     - Worst setup at SS
     - SLVT
   * - p09
     - release 1.3's function
     - 84,461
     - -28.0 ps placed, 50 failing lane endpoints
     - 31.2% placed
   * - g06
     - C1 alone
     - 84,560
     - -17.2 ps routed, 64 failing (decision, reliability)
     - 32.5% routed
   * - g07
     - all changes (commit ``7eb0d7d``)
     - 94,244
     - +1.8 ps routed, none failing
     - 26.9% routed

The changes cost 9,800 cells (11.6%), most of them in the fourteen
14-bit subtractions that the last two stages of each lane now form and in
the registered ``c[-2]`` column and reliability table.

Tables and their load times
---------------------------

Each equalizer table (``a`` and ``b``, by section parity) is loaded before
its section's first tentative slice and is not loaded again while a cell of
that section is in a lane. L1, L3 and L4 read the ``c[-1]``, ``c[+1]`` and
``c[-2]`` columns and the thresholds one or more cycles earlier than before,
never later, so each cell still reads its own section's table. The update
table (one, changed in two steps) is read in the same cycles as before.

Stages and the probe
--------------------

No stage is added to either stream, so the lane probe's stage names
(``s1_valid`` to ``s5_valid``, ``u1_valid`` to ``u3_valid``, ``r_valid``,
the gate enables and the tails) keep their meaning. The first output beat
still leaves at edge 11 of the latency table.

Sign-off
--------

Run r21 built the layout of release 1.5, with the same pipeline, from a
clean checkout and ran the whole sign-off at 1.5 GHz on it
(``runs/r21_release_1_5.rst``): the worst setup is +6.2 ps at SS and the worst hold +9.2 ps at FF. At
740.7 ps the same layout has +80.3 ps of setup (the slack check of its
recorded figures). The worst setup end is a pass-through input register,
within the port budget of the pass-through bus; no lane, update or context
path is the worst. The frozen check found no change to release 1.3's
outline, ports, pins or pass-through order.
