First placements and the lane count
===================================

Runs p01, p02 and s12 took the first RTL that elaborated through synthesis,
floorplan, scan insertion and placement, and timed the placed design at SS
with ideal clocks, 5% derates, 10% on the macros and 22 ps of setup
uncertainty. The RTL changed between p01 and p02, so the two are not the same
netlist.

Size
----

The first synthesis at ``LANES`` = 24 gave 148,812 cells (28,000 registers,
37,723 um2 with the macros), far above the planned size. One more synthesis
at 16 lanes and two placements, at 24 and at 12, measured the cost of a lane:

.. list-table::
   :header-rows: 1

   * - Run
     - ``LANES``
     - Synthesized cells
     - Placed instances
     - Setup WNS
     - TNS
     - Hold WNS
   * - p01
     - 24
     - 149,481
     - 176,792
     - -9.6 ps
     - -45.6 ps
     - +21.0 ps
   * - p02
     - 24
     - 145,475
     - 172,879
     - +5.9 ps
     - 0
     - +20.9 ps
   * - s12
     - 12
     - 90,956
     - 108,183
     - met
     - 0
     - +20.8 ps

A lane costs about 5,390 placed instances, and even 12 lanes place 27% above
the 85,000 of the requirement. ``LANES`` = 12 is the value that comes nearest,
and it is the only one whose netlist fits one sign-off run on this machine.
About 28,000 of the cells at 24 lanes are inverters, because every ASAP7 flop
that has a scan twin drives only QN.

Worst paths
-----------

The worst setup endpoints of p02 after placement repair, all on ``clk``:

.. code-block:: text

   g_lane[20].u_lane.u3_error[9]$_DFF_P_/D    required 676.4  arrival 670.5  slack  5.9 ps
   u_ctx.wb_new[63]$_DFF_P_/D                  required 677.9  arrival 669.3  slack  8.6 ps
   g_lane[16].u_lane.s3_partial[9]$_DFF_P_/D  required 678.1  arrival 669.0  slack  9.2 ps
   g_lane[2].u_lane.s4_partial[10]$_DFF_P_/D  required 678.0  arrival 668.4  slack  9.6 ps

Before setup repair the worst path ended at ``u_ctx.wb_new[389]`` at -2,195 ps,
mostly wire on the context write-back word, which synthesis leaves unbuffered.
Repair closed it, but the write-back (``u_ctx.wb_new``) and the update error
(``u3_error``) and partial value (``s3_partial``, ``s4_partial``) stages of
the lanes have the least margin left for the clock tree.

Fixes that followed
-------------------

* Placement repair drives some scan links through clock inverters
  (``CKINVDC``). The chain trace of the floorplan check and the stitch script's
  driver search now look through them. Before the fix the check lost chains 4
  and 9, after it all 16 chains trace from ``scan_in`` to ``scan_out``.
* p02's netlist had 28.6% SLVT cells, above the limit of 28%. Synthesis now
  prices leakage higher, which gave 18.4% SLVT on the same RTL.

Floorplan check
---------------

``scripts/check_floorplan.py`` passed on p02 and s12 once the chain trace
looked through clock inverters. On a copy of s12's DEF with ``u_raw1`` turned
to ``FN`` it failed as it should, with exit status 1:

.. code-block:: text

   FAIL macros: column 1 (u_raw1.u_macro) orientation FN, pins toward its channel
   check_floorplan: 1 failed

Not checked
-----------

No clock tree, routing, hold repair, power grid analysis or parasitic
extraction was run. The timing above rests on placement estimates and ideal
clocks.
