Design review
=============

The plan of Felloe-EQ was reviewed against the requirements before design
work started, by working concrete cases through it. Every finding in rows R1
to R11 was fixed in the plan, and the fixes are part of :doc:`specification`.
Rows C1 to C4 are cases found later by reading the plan, and were fixed in the
same way.

The last column names the runs and assertions that cover each row. For R1
to R5 and C2 to C4 a planted fault in ``tests/faults/`` takes the fix back
out of the RTL, and the runs named in bold fail with it and pass without it
(bench and RTL at commit ``a0a37c8``, results in ``tests/faults/README.rst``).
A run is a testbench run, which you start with ``+test=NAME``, and an
assertion is one of the RTL assertions in ``eq_slot_ctrl``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two sections of one block run back to back. Whether the first
       section's write-back lands before or after the second section's update
       pass depends on the decoder's gap, so the second pass can recompute its
       values with a context other than the one it was sliced with. Which
       version a later section sees also depends on that gap, so a model
       cannot follow it from the ports.
     - serious
     - Each slot keeps the context read when its first bit-plane beat is
       accepted, and the equalizer and the update pass both use it. The read
       waits for a pending write-back of the same block whose corrected data
       is complete.
     - **versions**, **slow_lossless**, ``workload``
   * - R2
     - A slot is busy for about 780 + D cycles (D is the decoder
       turnaround) and a new section needs one every 256 cycles, so four slots
       hold the full rate only while D is under about 240 cycles. At D = 500
       the rate falls to 1024 / 1280 = 0.80.
     - serious
     - No hardware fix, because the memories are fixed. The specification
       states the bound. By default the oldest waiting slot gives up its
       update and ``DROPPED`` counts it, while no filled section waits for
       the equalizer (row P2). ``CTRL.LOSSLESS`` makes the input wait
       instead.
     - **slow_lossless**, **versions**, **ctrl_reset** (the lossless mode),
       ``slow_default`` (give-ups counted)
   * - R3
     - After ``rst_n`` pulses alone with two sections inside the decoder, the
       decoder returns an old section's page bits, which are paired with a new
       section's raw codes. Every later update lands one or two sections off.
     - serious
     - ``dec_tag`` leaves with each section and returns as ``cd_tag``.
       Corrected data that matches no waiting section is discarded and
       counted in ``STALE``. The decoder is reset with ``rst_n``.
     - **tags**, **slow_default**, **ctrl_reset**, ``reset_core``
   * - R4
     - ``rst_n`` falls 300 ps after an edge. The registered ``bp_ready``
       stays high at the next edge, the source counts its beat as delivered,
       and the ingress registers reset on that edge. ``cd_ready``,
       ``dec_valid`` and ``apb_ready`` have the same fault.
     - serious
     - Each handshake output is ANDed with a local copy of its domain's
       synchronous reset.
     - **reset_core**, **ctrl_reset** (no transfer at an edge inside the
       reset window), ``reset_apb``
   * - R5
     - An APB write to a context word is a read-modify-write of a 128-bit
       macro word. If it reads between the read and the write of an update
       write-back of the same block, it restores the old word and about
       twelve coefficients lose their update.
     - serious
     - The arbiter grants whole read-modify-writes, and no other access to
       the block starts between the read and the write.
     - **apb_race** (fourteen write-backs swept across a ``pclk`` period
       against threshold writes), assertion of one access per macro per cycle
   * - R6
     - Slicing cell k+1 for all eight states of cell k also needs the k-2
       term, so the speculative stage is as deep as the direct loop. At
       L = 24 it needs 1,344 comparators instead of 168, about 30,000 more
       cells, and saves no time.
     - serious
     - d(k) selects the seven offset thresholds and cell k+1 is sliced in the
       same cycle, with the k-2 term added one stage earlier. ``LANES`` is
       set from a cell count of the final lane.
     - ``extremes``, ``workload``, first synthesis cell count in
       :doc:`floorplan`, setup timing at sign-off
   * - R7
     - Section N's cell 255 and section N+1's cell 0 are three cycles apart,
       and a lane holds its context over four or more stages. With one table
       the last cells of N are sliced with the thresholds of N+1, or N+1
       waits about four cycles (rate 0.985).
     - minor
     - Current and next tables, selected at every stage by a section-parity
       bit that travels with the cell.
     - ``workload`` (back-to-back sections of different blocks, rate at least
       0.99), ``boundaries``
   * - R8
     - During reset every data valid and ``scan_en`` are 0, so the clock
       gates stay closed and the registers behind them keep unknown power-up
       values.
     - minor
     - Reset opens every clock gate, as ``scan_en`` does.
     - ``reset_core``, ``reset_apb``, four-state reset simulation
   * - R9
     - A credit is spent at the raw read and returns about 13 cycles later.
       A 10-entry egress FIFO then limits the rate to 10 / 13 = 0.77 with
       ``dec_ready`` held high.
     - minor
     - The egress FIFO covers the whole credit loop (16 entries), derived
       from the final pipeline.
     - ``workload``, ``backpressure``, assertion of the first beat within 12
       cycles of the first raw read
   * - R10
     - Cells 254 and 255 need the first two codes of the lane to their right,
       which were read about 254 cycles earlier, and back-to-back sections
       overwrite a single holding register one cycle early. Lane 0's cell 0
       has no left neighbor, yet every offset threshold set includes one.
     - minor
     - Each lane holds its neighbors' boundary codes for the current and the
       next section. Lane 0's cell 0 uses the plain thresholds.
     - ``boundaries``, ``extremes``
   * - R11
     - Twelve macro columns take 200.6 um of the 280 um core, and the kit's
       default halo of 10 um on every side makes the row 331 um wide.
     - minor
     - Halos are set per side (about 10 um at pin channels, 0 to 2 um where
       macros stand back to back, 2 um at the ends), derived in
       :doc:`floorplan`.
     - CI floorplan check, routed layout without router violations
   * - C1
     - A reset that asserts just before a ``clk`` edge while a context is
       being written makes some address bits take their reset value and others
       their data, with the write enable still 1, so another block's context
       is overwritten. Clock-gate enables and handshake outputs also change
       mid-cycle.
     - serious
     - Each reset reaches the logic through two further plain flip-flops, so
       that assertion and release are both synchronous. Registers, clock-gate
       enables and port gating use only that signal.
     - ``reset_core`` (reset asserted 30 ps before an edge during a context
       write, every context checked). A simulation without delays cannot show
       the mixed capture itself, so no planted fault covers this row
   * - C2
     - A slot is given up after its corrected data has passed the tag check
       but before its update pass starts, and the pass then reads the next
       section's codes.
     - serious
     - The tag check claims the slot in the same cycle, and a claimed slot is
       never given up. If the slot was given up first, the corrected section
       is discarded as stale.
     - **drop_race** (its counters; the assertion that a claimed slot is
       never given up does not fire on this fault). The testbench has no run
       of the allocation winning a slot that a claim in its window wants
   * - C3
     - In the lossless mode a first beat is accepted with no slot, so its
       context is read only after a later update, which breaks the version
       rule of R1.
     - serious
     - ``bp_ready`` stays low after a section's last beat until a slot is
       guaranteed for the next first beat, and the slot is allocated when
       that beat is accepted.
     - **versions**, **slow_lossless**, **tags** (assertion that an
       allocation has a slot), **ctrl_reset**
   * - C4
     - A reset of one domain leaves ``CTRL`` and its core copy different. The
       lossless mode is lost after ``rst_n`` alone, or kept after ``presetn``
       alone.
     - serious
     - ``CTRL`` is sent to the core again whenever either reset ends. After a
       core reset ``bp_ready`` and ``cd_ready`` stay low until it has
       arrived.
     - **ctrl_reset**

Three assertions in ``eq_slot_ctrl`` run in every testbench run: the first
output beat leaves within 12 cycles of the first raw read unless the port
holds a beat back from the read on, each macro sees at most one access per
cycle, and a claimed slot is never given up.

Release 1.3: CTRL.FREEZE
------------------------

The change that adds ``CTRL.FREEZE`` touches the update flow and the context
arbiter, so it was reviewed before it was made. The proposed specification
text and RTL change were given, with the requirements and the release 1.2
specification, to a reviewer who had no part in them. The reviewer worked the
cases by hand through the release 1.2 RTL (a ``CTRL`` write during a pass and
in the cycle a pass claims its slot, ``FREEZE`` with a ``CTX_DATA`` write of
the same block, each reset alone with ``FREEZE`` = 1, the lossless mode, a
section read that waits for a frozen write-back, ``cd_drop`` and stale
sections) and reported the five faults F1 to F5. No simulation was part of
the review. Cases with no fault: ``rst_n`` alone, the lossless mode beyond F5,
the waiting section read, ``cd_drop``, stale sections and give-ups, and the
RTL sketch (flag written at the claim and read in the write cycle, no reset
on it, enables of the macros kept on with write enables low, the two-cycle
lag from the ``cd_first`` port to the claim).

The runs named below were those of the ECO's testbench, the patched copy
that the ECO made. Since the change was rolled into the sources they are
runs of the testbench in ``tb/``, and the planted faults are in
``tests/faults/``. The runs named in bold fail with them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Firmware sets ``FREEZE`` and sees ``CORE_READY`` = 1, but a pass that
       took 0 is still open, because the decoder sends its corrected beats
       with long gaps. Nothing tells firmware when it has written back, so
       the pass lands on a context that firmware writes afterwards.
     - serious
     - ``STATUS.UPDATES_PENDING`` (bit 1) is 1 while a pass that took 0 has
       not written back. Firmware polls it to 0 in reads after the one that
       showed ``CORE_READY`` = 1, then writes the context.
     - **freeze_drain** (planted faults ``pending_stuck_low``,
       ``pending_counts_frozen``), ``freeze_hold``, ``freeze_reset``
   * - F2
     - The rule at the ports ("after ``CORE_READY`` the new value, before the
       write the old one") is ambiguous for back-to-back ``CTRL`` writes, of
       which a middle value may never reach the core, and says nothing of the
       value resent after ``presetn``.
     - moderate
     - The interface document states the rule as a set of allowed values: the
       last write confirmed by ``CORE_READY`` before the ``cd_first`` beat, or
       any later write or APB reset that started before it.
     - The generator refuses a claim whose value the gates leave open;
       **freeze_toggle**, **freeze_reset** (planted fault
       ``freeze_at_write_back``)
   * - F3
     - After firmware writes a new context and clears ``FREEZE``, a section of
       the block that was read before the write returns and adds sums formed
       against the old context to the new values.
     - moderate
     - The interface document tells firmware to keep ``FREEZE`` = 1 until the
       decoder has returned or dropped every such section. The RTL is
       unchanged: the outcome is the serial order that release 1.2 already
       defines for a write-back and an APB write of one block.
     - Document only
   * - F4
     - An APB reset ends the freeze even if firmware writes ``FREEZE`` = 1 in
       the first cycle out of reset, because the resent 0 reaches the core
       first, and a pass claimed in that window writes back.
     - moderate
     - The reset tables and the procedure say that an APB reset sets the
       core's ``FREEZE`` to 0 and that the procedure starts again after it.
     - **freeze_reset** (APB reset during a frozen pass, later passes write
       again)
   * - F5
     - "The update state is left when the write-back is skipped" would free a
       frozen pass's slot about ten cycles early in a model written from it.
     - minor
     - The specification says that the update state is left when the
       write-back operation ends, whether it writes or not. A frozen pass
       frees its slot in the same cycle as an unfrozen one.
     - ``freeze_hold`` (lossless mode, so each new section waits for a slot
       that a frozen pass frees) and ``freeze_stream`` (rate at 0.99 or more
       with every pass frozen). No planted fault covers this row.

1.5 GHz speed grade
-------------------

The pipeline changes of the 1.5 GHz grade (:doc:`speed_grade`) touch the
lane's decision loop, its firing and reliability stages, the update path and
the context macros' write data, so they were reviewed before the RTL was
changed. The proposed page, the requirements and the specification were
given to a reviewer who had no part in them. The reviewer built the change
as the page described it into a scratch copy of the RTL, ran all twelve
testbench runs in Verilator with the probe bound in and in the four-state
simulator, ran one copy for each literal reading of the page that looked
risky, and synthesized one lane with open-source synthesis for a cell
estimate. Rows S1 to S4 are the faults it reported. The page was corrected
before the RTL was written.

Cases with no fault: the decision loop at segment starts of lanes 1 to 11
and across back-to-back sections of different parity with bubbles; the
latency table edge by edge (first beat still at edge 11); the egress credits
and FIFO with ``dec_ready`` low (the credit loop stays at 13 cycles against
16 credits); a section read right after its block's write-back; the frozen
write-back; each reset alone in mid-pass (no new register needs a reset);
firing with input bubbles; the table load times (a table of one parity is
loaded at the first read of its section and again only 256 reads later); the
update table's two-step change; and the probe.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - C1 as first written merged the APB word into the quarter for every
       register access, so a ``CTX_DATA`` read returned the APB write data
       bus instead of the context.
     - serious
     - The word is merged only for a write. A read loads the quarter
       unchanged.
     - every run that reads ``CTX_DATA`` (**apb_race**, **versions**, all
       twelve in the reviewer's copy)
   * - S2
     - L3 and L4 as first written dropped three neighbor rules: the last
       lane's cell 255 has no +1 term, the tail's +1 step must use the tail's
       parity (the next section's cell 0 may already be at ``s2``), and lane
       0's cells 0 and 1 have no -2 term.
     - minor
     - The page states the three rules, as the release 1.3 RTL has them.
     - **extremes**, **boundaries**, **workload**, **backpressure**,
       **slow_default**, **reset_core**
   * - S3
     - L1 as first written zeroed lane 0's ``c[-1]`` column but still
       selected by the left neighbor's ``t(255)``, which lane 0 never writes.
       In a four-state simulation every decision of lane 0 then became
       unknown; two-state runs and silicon were right.
     - minor
     - The coefficient is forced to 0 after the select for lane 0's cell 0.
     - the twelve runs in the four-state simulator (``make bench-4state``, a
       CI step)
   * - S4
     - L1 as first written sliced cell k+1 for all eight values of d(k),
       which is the speculative stage that row R6 rejected: about 37,000 more
       cells over 12 lanes (estimate), beyond what the fixed outline holds.
     - serious
     - The subtraction moves out of the loop instead: the seven differences
       ``p - thr[i]`` are formed while d(k-1) selects ``c[-1]``, and each is
       compared with that coefficient.
     - synthesized cell count and placed utilization of the RTL change
       (``runs/``), setup timing at sign-off

Release 1.5: repairs at the ports
---------------------------------

Release 1.4 showed three faults at the ports, each with a short input that
breaks a rule of the interface. The repairs went into one RTL change and one
layout. Each row has a testbench run that fails on the release 1.4 RTL and
passes on the repaired one, and a planted fault in ``tests/faults/`` that
takes the repair back out, with which the run in bold fails.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A core reset of four ``clk`` cycles falls between two ``pclk`` edges
       while a ``CTX_DATA`` or ``DROPPED`` access waits for the core. The
       APB side sees the core's alive flag only as a synchronized level and
       misses the pulse, so the reset core serves the request: the access
       ends without ``apb_slverr``, a write is applied, and ``CTRL`` is not
       sent again.
     - serious
     - After its reset the core stays dead until the APB side returns that
       it has seen it dead, and is known again only once the APB side has
       also seen it alive. A request that reaches the core while it is dead
       is not served. A reset that begins in the last cycles of an access
       can still be missed, and the interface states that window.
     - **reset_short** (planted fault ``p1_reset_echo``), ``reset_core``,
       ``ctrl_reset``
   * - P2
     - In the default mode, with the output slower than the input, each first
       beat gives up the section that has just been equalized while the
       other slots hold filled sections that the equalizer has not started,
       so a prompt decoder loses most updates. A slot also entered the wait
       state while its last beats were still in the egress FIFO.
     - serious
     - A slot enters the wait state once its section's last beat has left
       the port, and can be given up only past the wait guard
       (:doc:`specification`, Slots), so a decoder within the turnaround
       bound never loses an update. A waiting
       slot also counts for ``bp_ready`` only while no slot holds a filled
       section that the equalizer has not started, so that a slower
       decoder's update is not given up for a section that could not start
       any sooner.
     - **backpressure_guard** (planted fault ``p2_no_guard``),
       **backpressure_slow** (planted fault ``p2_wait_with_ready``),
       ``backpressure_updates``, ``backpressure_random``, ``slow_default``
       (give-ups at the full input rate), assertion that a give-up takes a
       slot past the guard or a dropped one
   * - P3
     - A ``cd_drop`` beat for one waiting section races a first bit-plane
       beat. The drop kept its slot out of the give-up choice, so the first
       beat gave up the other waiting section, whose update was then
       discarded as stale, while the dropped slot went free.
     - moderate
     - A first beat in the window of a ``cd_drop`` beat takes the dropped
       section's slot. The drop counts as a contested ``cd_first`` beat.
     - **drop_race** (planted fault ``p3_drop_slot``)
