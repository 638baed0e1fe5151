SLVT share and the macro channels
=================================

Runs p03 to p07 placed the same netlist (``LANES`` = 24, 144,972 cells,
18.4% SLVT after synthesis) and changed only the placement script. They
decided how placement keeps the SLVT share under 28% and how the channels
between the macros are blocked.

Cause
-----

p03 met setup to -1.0 ps but left 28.3% SLVT cells, because electrical and
setup repair take SLVT buffers and sizes freely:

.. code-block:: text

   place: LVT 41279 cells, 25.2%
   place: RVT 76124 cells, 46.5%
   place: SLVT 46374 cells, 28.3%

Barring SLVT buffers during electrical repair (p04) and giving spare slack
back with the router's power recovery (p05) both left setup repair far short
(-90.7 and -104.4 ps). Its log showed why: the first legalization moved cells
by up to 114 um and raised the wire length by 23%.

.. code-block:: text

   max displacement          113.7 u
   original HPWL         1408703.9 u
   legalized HPWL        1727743.7 u

Global placement ignores a partial blockage, so it had filled the channels
between the macros, which were limited to 40% density, and the legalizer then
pushed those cells out.

Fix
---

The channels now carry a soft blockage, which keeps the global placer out and
lets repair put buffers there. Legalization then moved cells by at most
20.8 um and the wire length by 1% (p06). After setup repair, every SLVT cell
with more than 60 ps of slack is swapped for the LVT cell of the same size,
and setup repair runs once more without changing flavors (p07).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS
     - TNS
     - SLVT
   * - p03
     - partial channel blockage
     - -1.0 ps
     - -1.0 ps
     - 28.3%
   * - p04
     - no SLVT buffers in electrical repair
     - -90.7 ps
     - -57,519 ps
     - 16.5%
   * - p05
     - power recovery after setup repair
     - -104.4 ps
     - -66,280 ps
     - 15.5%
   * - p06
     - soft channel blockage, power recovery kept (it changed no cell)
     - +20.8 ps
     - 0
     - 33.3%
   * - p07
     - p06 and the SLVT swap
     - +9.6 ps
     - 0
     - 25.1%

p07 swapped 13,511 cells. The worst endpoints after it are the partial
values of lane 2 (``g_lane[2].u_lane.s3_partial[8..12]``, +9.6 to +14.1 ps).
The floorplan check passes on p07.

Early sign-off
--------------

The first ``signoff run --early`` (on p02's DEF) failed three groups:

.. code-block:: text

   fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/felloe_eq.func.sdc:74, ...:75
   fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
   fail derate/func: fakeram_256x128 -early -cell_check, fakeram_256x64 -early -cell_check: the derate helps, by 10%
   fail input_delay/shift: apb_addr[10], apb_addr[11], apb_addr[2] and 608 more: no [[timing.port]] gives input_ns

The false paths on the scan ports gave way to port budgets in the functional
mode (300 ps on ``clk``, 4 ns on ``pclk`` for chain 15), the early check
derate on the macros went from 0.90 to 1.10, and ``signoff/felloe_eq.toml``
now states the shift-mode budgets and the functional scan budget. On p07's
DEF the early run gave SIGNOFF PARTIAL, with lock, placement (taps),
exceptions, constrained and sdc all passing, in 9 minutes.

Not checked
-----------

Hold was only reported at SS (+20.7 ps at worst) and no clock tree, routing or
fast corner was run. p03 and p05 ran the same steps up to the end of setup
repair, yet p03 ended at -1.0 ps and p05 at -104.7 ps; the cause was not
found. p07's flow was run twice from the same netlist and gave byte-identical
floorplan and placement DEF files.
