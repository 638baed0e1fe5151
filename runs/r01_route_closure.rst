Routing the 12-lane block
=========================

Runs r01 and r02 took the first netlist at ``LANES`` = 12 from placement
through the clock tree and routing, with the stages added by ``make cts``,
``make route`` and ``make final``. They decided how the stacked decision
macros are spaced and which fillers close the rows.

Cause
-----

r01 routed with no global overflow, but detailed routing stopped with six
markers that it could not remove, all on M4 at the joint of a stacked pair of
``fakeram_256x64``:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_021265_ inst:u_dec4.u_macro
       bbox = (261.2080, 44.1600) - (261.2320, 44.2080) on Layer M4
   violation type: Short
       srcs: net:_021137_ net:VSS
       bbox = (274.8000, 44.2080) - (274.8250, 44.2320) on Layer M4
   [WARNING DRT-9910] 6 violations are left after 7 rounds; this layout does not close.

The wire into the top pin of each lower macro ran into the spacing of the
upper macro's supply strip, which starts on the same edge. Filling then
stopped with ``DPL-0050 No fillers found for LVTN``, because only the RVT
fillers were listed and each flavor's rows take their own.

Fix
---

The two macros of a decision column now keep one row (0.27 um) between them,
and the fillers of all three flavors are listed. r02 routed with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers
     - Setup WNS, SS
     - Hold WNS, FF
   * - r01
     - first route
     - 6
     - not reached
     - not reached
   * - r02
     - 0.27 um between stacked macros, fillers of every flavor
     - 0
     - +14.0 ps
     - +11.1 ps

Both figures of r02 are the router's own, on its extracted parasitics. The first
quick sign-off (``--only slack,electrical,clocks``) on r02 then found three
things that the flow did not see:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst rebuffer756/A 0.3388 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   fail removal/shift/SS: -0.082161 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN

The slow pins sit behind ``scan_en``, which case analysis holds in the
functional mode, so repair left them alone. The removal check exists only in
the shift mode, which the flow did not time. These led to run r04.

Not checked
-----------

r01 and r02 were timed only in the functional mode. The quick sign-off did
not finish its clock check before r04 replaced the layout.
