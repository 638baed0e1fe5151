First whole sign-off
====================

Run r04 is the first layout that went through ``make signoff``. It differs
from r02 in three ways, each answering a finding of the quick sign-off on r02:

* The shift mode is loaded beside the functional mode from the clock tree on,
  at both corners, so repair sees the removal check of ``rst_n`` under
  ``test_mode``.
* Electrical repair lifts the case values on ``scan_en`` and ``test_mode``,
  and keeps 10% of the slew and load limits in hand.
* Placement buffers the inputs that ``buffer_ports`` passes by.

A first try of the shift mode (r03) read it into a new mode while the
functional constraints stood in the default one, which the place-and-route tool then dropped.
Every repair after the tree ran against the 10 ns shift clock, and the cells
went to 96% RVT. The functional constraints are now read with ``-mode func``
before the shift mode is added.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - r02, quick sign-off
     - r04, whole sign-off
   * - slew, SS
     - 12 pins over, worst 338.8 ps against 320
     - passed
   * - port buffers
     - ``rst_n`` bare
     - passed
   * - removal, shift
     - -82.2 ps SS, -64.6 ps TT, -52.4 ps FF
     - passed
   * - slack, both modes, three corners
     - 42 of 45 items
     - 45 of 45 items

Sign-off passed lock, design, size, bench, placement, coverage, grid, equiv,
gatesim, macros, mutants, lvs, parasitics, electrical, slack, corners, power,
drc and routing. It failed:

.. code-block:: text

   fail constant_output: 172 constant outputs not listed under [[allow]]
   fail unread_input: 4 unread inputs not listed under [[allow]]: apb_addr[0], apb_addr[1], bp_first, cd_first
   fail unlisted/func: 80 crossings with no [[crossing]] entry: u_apb.ctrl_data (pclk) to u_apb.core_lossless (clk), ...
   fail reset/rst_n: rst_n reaches g_lane[0].u_lane.u_eq_gate.u_cell.SE, which is no flip-flop, ... and 675 more
   fail drop/VDD: 23.674 % (at most 3), 166 mV at u_dec4.u_macro (252.872, 23.328)
   fail drop/VSS: 13.095 % (at most 3), 91.7 mV at u_dec4.u_macro (252.872, 22.944)

The unlisted crossings are the request and answer words of the APB bridge,
each held until a listed synchronizer's toggle. They now have ``qualified``
entries in ``signoff/felloe_eq.toml``, which the next whole run has to
confirm. The structure and reset findings come from the RTL and stand in
``signoff/pending``.

The drop was measured with the block fed at 28 points a net on its M9 straps.
The power at TT was 125 mW, 40 mW of it in the macros. The currents show
where the grid is thin: 468 vias from M5 to M6 carry up to 2.9 mA each, and
the M9 straps up to 13.4 mA. The grid had M5 and M6 at twice the platform's
pitch and 1.6 um straps on M8 and M9.

Not checked
-----------

The clock, constraint and exception checks and the RTL check of this run are
listed in ``runs.csv`` once it ends. Sign-off took about an hour on the
shared machine.
