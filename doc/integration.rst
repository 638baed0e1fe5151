Integration notes
=================

``felloe_eq`` is delivered as one flat ASAP7 hard macro that contains 16
single-port SRAM macros and runs its core at 1.35 GHz. The outline is a
rectangle with an aspect ratio of 1.6 to 1, its long side running from west
to east. The bit-plane input and the pass-through input are on the west edge,
the decisions, the corrected data and the pass-through output on the east
edge, and APB, clocks, resets and scan on the north edge. Ports and
registers are described in :doc:`interface`, and the outline and pin
placement in :doc:`floorplan`.

Views
-----

The Makefile builds every view from a clean checkout of the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - Layout of the block. The kit has no layout for the SRAM macros, so
       their outlines are empty in it.
     -
   * - LEF
     - Abstract with the outline, signal pins, supply pins on M9 and
       obstructions.
     -
   * - Liberty
     - Timing model of the ports.
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - Netlist
     - Verilog netlist of the routed layout.
     -
   * - SPEF
     - Parasitics extracted from the routed layout.
     -
   * - SDC
     - Clocks, port budgets, drivers and loads.
     - ``func`` and ``shift``
   * - Pin order file
     - Every signal pin with its edge, layer and position, the pass-through
       pins in bit order.
     -

The SRAM macros have a typical timing view only and are derated by 10%, so
every timing figure of the block, the Liberty views included, is an estimate.
The kit's simulation model of the SRAM macros ORs a write into the old word.
When you simulate the netlist, use the project's corrected model of the same
name for ``fakeram_256x128`` and ``fakeram_256x64``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What you provide
   * - ``clk``
     - 740.7 ps (1.35 GHz) in the functional mode and 10 ns in the shift
       mode. The block's constraints assume 22 ps of setup and 8 ps of hold
       uncertainty.
   * - ``pclk``
     - 10 ns (100 MHz) in both modes, asynchronous to ``clk``.
   * - ``rst_n``, ``presetn``
     - Active-low resets of the core and the APB domain. Each can be
       asserted at any time, independently of the other, and is released
       through a synchronizer inside the block. Both clocks must run while a
       reset is held. The maximum delay from each pin to its synchronizer is
       in the SDC.
   * - ``test_mode``
     - 0 in the functional mode. 1 bypasses the reset synchronizers for scan
       test.
   * - ``scan_en``
     - 0 in the functional mode.

There are 16 scan chains. Chains 0 to 14 shift on ``clk`` and chain 15 on
``pclk``, both at 100 MHz.

Port budgets count from the mean clock arrival at the block's registers, and
each port register sits next to its pin. Balance your clock tree to the
insertion delay that the Liberty views give for ``clk`` and ``pclk``.

Decoder obligations
-------------------

The LDPC decoder must do the following for the block to work as specified:

* Return the corrected page bits of every section it has taken, as 6L
  beats in stream order with ``cd_first`` and ``cd_tag`` on the first beat,
  or as one beat with ``cd_first`` and ``cd_drop`` when the decode failed.
  ``cd_tag`` must equal the ``dec_tag`` of that section. Sections may return
  in any order.
* Be reset together with ``rst_n``. The tag count restarts at 0 after a core
  reset, so a section held across it would return with a tag that a new
  section may carry.
* Keep its turnaround D, from a section's last output beat to its first
  corrected beat, under about 240 cycles if every update is to be kept at the
  full rate. With a slower decoder the default mode keeps the rate and gives
  up updates (counted in ``DROPPED``), and the lossless mode keeps every
  update and lowers the rate to 1024 / (780 + D) sections per 256 cycles.

The first output beat of a section leaves at most 12 cycles after its first
raw read, and ``dec_ready`` held high never throttles the output. The source
of the bit-plane input must set ``bp_first`` on the first beat of each
section and on no other beat.

Pass-through bus
----------------

The 256-bit hard-read bus, with its valid and its 15-bit tag, crosses the
outline from ``pt_in_*`` on the west edge to ``pt_out_*`` on the east edge.
It has two register stages on ``clk``, one next to each edge, so a value
leaves two cycles after it enters, unchanged. Bit i of each field enters and
leaves at the same y, so your bus can run straight across the block. The pin
order file lists the pins of both edges in bit order with their positions.

Power
-----

The supply pins (``VDD`` and ``VSS``) are on M9. Signals are routed on M1 to
M7, and M8 and M9 carry only the block's power grid, so route no chip signal
across the outline. Connect your grid to the M9 pins along their length.

The block's static IR drop is held to 3% of the supply on each rail,
measured from its M9 pins with the SRAM macros taken at 3 mW for each
256x128 and 2 mW for each 256x64 macro. The drop of your grid down to those
pins adds to it, so the chip's own limit must leave that 3% to the block.

Port budgets
------------

Each input delay is the time after the clock edge at which your logic
delivers the input at the pin. Each output delay is the time that your logic
needs after the pin before the next edge. The rest of the period belongs to
the block.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 40

   * - Interface
     - Ports
     - Edge
     - Input and output delay (func)
   * - bit-plane input
     - ``bp_*``
     - west
     - 330 ps on ``clk``
   * - pass-through in
     - ``pt_in_*``
     - west
     - 370 ps on ``clk``
   * - decisions
     - ``dec_*``
     - east
     - 300 ps on ``clk``
   * - corrected data
     - ``cd_*``
     - east
     - 300 ps on ``clk``
   * - pass-through out
     - ``pt_out_*``
     - east
     - 370 ps on ``clk``
   * - APB
     - ``apb_*``
     - north
     - 4 ns on ``pclk``
   * - scan
     - ``scan_*``
     - north
     - 4 ns in the shift mode, on ``clk`` for chains 0 to 14 and on
       ``pclk`` for chain 15

In the shift mode every interface on ``clk`` has 4 ns in and out, and APB
keeps 4 ns. ``test_mode`` is static in both modes. Every input is assumed to
be driven by ``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF.

Figures
-------

The figures below come from the first whole sign-off run (r04) and the
routed layout r07, as ``runs/runs.csv`` lists them. Figures that involve the
SRAM macros rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Outline
     - die 295.81 x 186.57 um, core 291.49 x 182.25 um (r04)
   * - Placed instances
     - 112,716 cells without fill and taps, from 85,667 synthesized cells
       (r04)
   * - Clock insertion delay of ``clk`` and ``pclk``
     - ``clk`` 260 ps at SS, 192 ps at TT, 155 ps at FF; ``pclk`` 78, 57 and
       46 ps (mean arrival at the registers, r04)
   * - Power in the workload run
     - 124.6 mW at TT, of which 100.3 mW in the SRAM macros (r04, estimate)
   * - Static IR drop on ``VDD`` and ``VSS``
     - under 3% on ``VDD`` and 4.23% on ``VSS`` with the grid of r05, against
       the limit of 3%; not yet met
   * - Scan chain lengths
     - chains 0 to 14 on ``clk`` with 1,328 or 1,329 flops, chain 15 on
       ``pclk`` with 185 flops (r07)
