Integration notes
=================

``felloe_eq`` is delivered as one flat ASAP7 hard macro that contains 16
single-port SRAM macros. One layout is signed off at two core clock grades,
1.5 GHz and 1.35 GHz (:doc:`speed_grade`). The outline is a
rectangle of 297.216 x 185.760 um with its origin at the lower left corner
and its long side running from west to east. The bit-plane input and the
pass-through input are on the west edge, the decisions, the corrected data
and the pass-through output on the east edge, and APB, clocks, resets and
scan on the north edge. The south edge has no pin. Ports and registers are
described in :doc:`interface`, and the outline and pin placement in
:doc:`floorplan`. The figures below are those of layout r21, which is
release 1.5 and was signed off at both grades.

Pins
----

Every signal pin is a rectangle on one routing layer that reaches 0.240 um
into the outline from its edge and is 0.024 um wide, centred on a track. The
pin order file (``felloe_eq.pins.csv``) gives the direction, edge, layer and
centre of each pin in um from the lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 46 26

   * - Edge
     - Layer
     - Pitch
     - Ports, in order
     - Position of the pin centres
   * - west
     - M4
     - 0.096 um
     - ``pt_in_valid``, ``pt_in_tag[0..14]``, ``pt_in_data[0..255]``, then
       ``bp_valid``, ``bp_ready``, ``bp_first``, ``bp_block``,
       ``bp_data``, from the top down
     - y from 185.580 down to 143.196 um
   * - east
     - M4
     - 0.096 um
     - ``pt_out_valid``, ``pt_out_tag[0..14]``, ``pt_out_data[0..255]``,
       then ``dec_*`` and ``cd_*``, from the top down
     - y from 185.580 down to 117.372 um
   * - north
     - M5
     - 0.288 um
     - ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``,
       ``pclk``, ``presetn``, ``apb_*``, ``scan_out``, from west to east
     - x from 130.956 to 164.940 um
   * - south
     -
     -
     - none
     -

Pass-through bus
----------------

The 256-bit hard-read bus, with its valid and its 15-bit tag, crosses the
outline from ``pt_in_*`` on the west edge to ``pt_out_*`` on the east edge.
It passes two register stages on ``clk``. A value therefore leaves exactly
two ``clk`` cycles after it enters, unchanged. Each stage is held next to its
edge by a placement region 20 um wide over the band of the bus's pins
(layout r21):

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - From the west edge
     - From the east edge
   * - 1 (``west_*``)
     - 272
     - 12.4 to 20.8 um
     - 276.4 to 284.8 um
   * - 2 (``east_*``)
     - 272
     - 275.1 to 282.6 um
     - 14.6 to 22.1 um

Each segment meets its budget at SS and FF with the hand-off views; the
tightest is setup at SS into stage 1 at 1.5 GHz, +4.7 ps, and hold at FF
into stage 1, +10.0 ps (``runs/r21_release_1_5.rst``). The
bus has no handshake and no other connection inside the block. A core reset
(``rst_n``) clears ``pt_out_valid`` and the valid bits of both stages. The
data and tag registers have no reset and keep passing values through.

Bit i of each field enters and leaves on M4 at the same y, so your bus can
run straight across the block:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - y of the pin centre on both edges
   * - ``pt_in_valid``, ``pt_out_valid``
     - 185.580 um
   * - ``pt_in_tag[i]``, ``pt_out_tag[i]``
     - 185.484 - 0.096 x i um
   * - ``pt_in_data[i]``, ``pt_out_data[i]``
     - 184.044 - 0.096 x i um

Both ends take the budget of 370 ps in the functional mode. ``make views``
runs ``scripts/check_pin_order.py`` on the abstract and on the final DEF,
which fails unless every bit of both edges is present, at the same y, on the
same layer and in the same order in both files.

Clocks
------

Both clocks come from the parent through their own pins, and the block
generates no clock. Inside, each clock drives a buffer tree and clock gates
that open on data valid, on reset and on ``scan_en``. The two domains are
asynchronous to each other. Every crossing between them passes a synchronizer
or a word held until a synchronized handshake, inside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 16 40

   * - Port
     - Period
     - Uncertainty (setup, hold)
     - Edge
     - Clock tree path in the timing models (SS, TT, FF)
   * - ``clk``
     - 740.7 ps (1.35 GHz) or 666.6 ps (1.5 GHz) in the functional mode,
       10 ns in the shift mode
     - 22 ps, 8 ps
     - north, x = 136.428 um
     - 235 to 285 ps, 177 to 219 ps, 144 to 182 ps
   * - ``pclk``
     - 10 ns (100 MHz) in both modes
     - 22 ps, 8 ps
     - north, x = 136.716 um
     - 76 to 81 ps, 58 to 63 ps, 48 to 53 ps

The clock tree path is the shortest and longest insertion delay of the
timing model at the smallest input slew, with the 5% on-chip variation of the
block's constraints. Port budgets count from the mean clock arrival at the
block's registers, and each port register sits next to its pin, so balance
your clock tree to these insertion delays.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain, both active
low. Each can be asserted at any time, independently of the other, and must
be held for at least four cycles of its clock with both clocks running. Each
reset asserts asynchronously into its synchronizer and is released through
it. The logic is in reset at every rising edge from the third after the pin
falls to the fourth after it rises, both included. The first cycle out of
reset ends at the fifth rising edge. Each pin has at most one ``clk`` period
to its synchronizer (``set_max_delay`` in the functional constraints of each
grade), and no hold check.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What you see at the ports
   * - ``rst_n``
     - ``bp_ready``, ``cd_ready``, ``dec_valid`` and ``pt_out_valid`` are 0
       while the core is in reset. A section in flight is lost, and its
       output stops without ``dec_last``. A core access (a read of
       ``DROPPED`` or ``STALE``, or a read or write of ``CTX_DATA``) ends with
       ``apb_slverr`` = 1, except in its last few ``pclk`` cycles
       (:doc:`interface`, Side effects), while the local registers answer as
       usual. After the release ``bp_ready`` and
       ``cd_ready`` stay 0 until the core has received ``CTRL`` from the APB
       domain, and ``STATUS.CORE_READY`` reads 0 until then. The tag count
       restarts at 0.
   * - ``presetn``
     - ``apb_ready`` is 0 while the APB domain is in reset, so a transfer in
       progress does not complete and must be started again. Afterwards
       ``CTRL`` and ``CTX_BLOCK`` read 0. The core ports keep streaming in
       the mode the core has until the resent ``CTRL`` (the default mode)
       arrives, and ``CORE_READY`` reads 0 until then.

Reset your decoder together with ``rst_n``, because the tag count restarts
at 0 and a section held across the reset would return with a tag that a new
section may carry.

Test and scan
-------------

``test_mode`` and ``scan_en`` must be 0 in the functional mode, where the
constraints hold them by case analysis. For scan shift, set both to 1 and
run ``clk`` and ``pclk`` at 10 ns. ``scan_en`` selects the scan input of every
register and opens every clock gate. ``test_mode`` bypasses the reset
synchronizers, so that ``rst_n`` and ``presetn`` reach the register resets
directly and are timed as data on their clocks (4 ns) in the shift mode.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Chains
     - Clock
     - Length (flops)
     - Ports
   * - 0 to 14
     - ``clk``
     - 1,481 or 1,482
     - ``scan_in[i]`` and ``scan_out[i]``, north edge, M5
   * - 15
     - ``pclk``
     - 192
     - ``scan_in[15]`` and ``scan_out[15]``, north edge, M5

Each chain follows the clock tree, so that consecutive flops share a leaf of
the tree. The order of the flops in a chain is therefore set by the layout
and changes with it: take it from the scan chain file of the release, never
from an earlier one. The lengths in the table are those of release 1.5. The
18 spare scan flops are on no chain.

The scan flops have an inverted output only, so a chain with an odd number of
inversions returns the complement of what was shifted in. The scan chain file
(``felloe_eq.scan.csv``) gives the clock, length and ports of each chain and
whether it inverts.

Decoder obligations
-------------------

The LDPC decoder must do the following for the block to work as specified:

* Return the corrected page bits of every section it has taken, as 6L
  beats in stream order with ``cd_first`` and ``cd_tag`` on the first beat,
  or as one beat with ``cd_first`` and ``cd_drop`` when the decode failed.
  ``cd_tag`` must equal the ``dec_tag`` of that section. Sections may return
  in any order.
* Be reset together with ``rst_n``.
* Keep its turnaround D, from a section's last output beat to its first
  corrected beat, within the turnaround bound of :doc:`specification`
  (Decoder turnaround bound) if every update is to be kept. Within the bound
  no update is given up, whatever the pattern of ``dec_ready``. The input
  keeps its full rate as well only for a somewhat shorter D, which the same
  section gives, because a slot is busy from its first bit-plane beat to the
  end of its write-back.

With a slower decoder, ``CTRL.LOSSLESS`` chooses what gives way:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Mode
     - ``LOSSLESS``
     - With D above the bound
   * - default
     - 0
     - Updates may be given up, so that the input keeps its rate. A slot
       that still waits for its corrected data when the next section needs
       it gives up its update (counted in ``DROPPED``), and corrected data
       that arrives for it later is discarded (counted in ``STALE``).
   * - lossless
     - 1
     - Every update is kept, and ``bp_ready`` lowers the input rate as the
       specification gives.

Your decoder's scheduler may assume that the first output beat of a section
leaves at most 12 cycles after its first raw read, and that the 256 beats of
the section then follow one per cycle while ``dec_ready`` is high, because
``dec_ready`` held high never throttles the output. The source of the
bit-plane input must set ``bp_first`` on the first beat of each section and
on no other beat.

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
     - 300 ps on ``clk`` for chains 0 to 14 and 4 ns on ``pclk`` for chain
       15 in the functional mode, 4 ns on the chain's clock in the shift mode

In the shift mode every interface on ``clk`` has 4 ns in and out, and APB
keeps 4 ns. Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and
every output to drive 5 fF.

Power and routing over the block
--------------------------------

The supply pins ``VDD`` and ``VSS`` are the block's top straps on M9 and M8.
The M9 straps run north to south, 2.0 um wide at a pitch of 8.0 um for each
net (36 of each, every ``VSS`` strap 4.0 um west of a ``VDD`` strap, the
first ``VSS`` strap centred at x = 7.16 um), from y = 2.151 um to near the
north edge. The M8 straps run west to east, 2.0 um wide at the same pitch.
Connect your supply to the M9 pins as described in Supply.

The block uses M1 to M7 for its signals and M8 and M9 for its supply grid
over its whole area, and the abstract blocks every layer from M1 to M9 over
the outline. Do not route signals on M8 or M9 over the block, and take every
chip signal around the outline.

The block's static IR drop must stay within 3% of the supply on each rail,
which is the whole budget of this level, with the SRAM macros taken at 3 mW
for each ``fakeram_256x128`` and 2 mW for each ``fakeram_256x64``. The drop
of your grid down to the block's pins adds to it, so the chip's own limit must
leave that 3% to the block.

Supply
~~~~~~

The block expects its supply from bumps above its M9 straps, as a
flip-chip bump array delivers it. The drop figure rests on this feed:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump lattice of each net
     - square, 43.2 um pitch
   * - ``VSS`` lattice against ``VDD``
     - offset by 21.6 um east and 21.6 um north, so the four nearest
       bumps of each bump belong to the other net
   * - Position over the block
     - a ``VDD`` bump 10.8 um west and 10.8 um south of the block's centre
       (x = 137.808 um, y = 82.080 um)
   * - Bump pad
     - 16 um square, joined to every M9 strap of its net under it
   * - Bumps over the block
     - 28 of each net

``scripts/feed_points.py`` turns this into points along the M9 straps under
each pad (one every 2 um), and sign-off feeds each net at those points
(``signoff/felloe_eq.feed.toml``). If your bumps are further apart, smaller,
or sit elsewhere over the block, change the constants at the top of that
script, run it and repeat the drop analysis (``signoff run
signoff/felloe_eq.toml --only power,ir``). A feed that holds every M9 strap
at the supply along its whole length would show far less drop than this
model and is not what the figure assumes.

Views
-----

``make views`` builds every view from the final database into
``build/felloe_eq/views``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - Contents
     - How it is made
   * - ``felloe_eq.gds``
     - Layout of the block with the cells of the three threshold flavors. The
       kit has no layout for the SRAM macros, so their outlines are empty.
     - Copy of the final GDS, which KLayout merges from the final DEF and
       the cells' GDS (``make final``).
   * - ``felloe_eq.lef``
     - Abstract: outline, 1,210 signal pins, ``VDD`` and ``VSS`` on M8 and
       M9, and every layer from M1 to M9 blocked over the outline.
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database,
       after the M8 straps are added to the supply pins in that session
       (``flow/views_block.tcl``).
   * - ``felloe_eq.v``
     - Netlist of the routed layout without taps, fill and supply ports.
     - ``write_verilog`` on the final database with the tap and filler
       masters removed (``flow/views_block.tcl``).
   * - ``felloe_eq_SS.lib``, ``felloe_eq_TT.lib``, ``felloe_eq_FF.lib``
     - Timing model of each corner: checks and arcs of the ports, clock tree
       paths, pin loads and limits. SS is 0.63 V and 100 C, TT 0.70 V and
       25 C, FF 0.77 V and 0 C.
     - ``write_timing_model`` in a session of its own with only that
       corner's libraries loaded, that corner's SPEF, and the functional
       constraints without the ``set_driving_cell`` line
       (``flow/views.tcl``).
   * - ``felloe_eq_SS.spef``, ``felloe_eq_TT.spef``, ``felloe_eq_FF.spef``
     - Parasitics of every signal net.
     - ``extract_parasitics`` with the platform's extraction rules in the
       session of that corner (``flow/views.tcl``).
   * - ``felloe_eq.func.sdc``, ``felloe_eq.shift.sdc``
     - Constraints of each mode, every value a number, no file sourced.
     - The committed constraints of the mode, read on the final database
       with the three corners and their SPEF loaded, and written out by
       ``write_sdc`` (``flow/views_sdc.tcl``).
   * - ``felloe_eq.pins.csv``
     - Pin order file: each signal pin with its direction, edge, layer and
       centre, the pass-through pins in bit order.
     - Read from the abstract (``flow/views_pins.py``).
   * - ``felloe_eq.scan.csv``
     - Scan chains: clock, length, ports and inversion of each.
     - The chain list of the scan stitching, each chain traced through the
       netlist from ``scan_in`` to ``scan_out`` (``flow/views_scan.py``).
   * - ``felloe_eq.readback.log``
     - Size and hash of every view and the lines of the read-back.
     - ``flow/views_readback.py``

Each timing model is written with one corner loaded, because a session with
several corners gives the fast model the slow clock-to-output. The
functional constraints lose their ``set_driving_cell`` line for the models,
because a model would otherwise count the port driver into every arc. The
models leave out the exceptions between ``clk`` and ``pclk``, which bound
paths between the block's own registers.

The kit has a single RC model. The platform's extraction rules hold one
model (model 0), and its ``setRC.tcl`` gives one set of wire values for
estimates before routing, for M1 to M7 only. There is no minimum or maximum
RC corner and no temperature dependence of the wires. Each SPEF file is
extracted in the session of its corner with model 0, so the three files hold
the same parasitics: every net's total capacitance agrees to within 5 ppm,
and only the order of some coupling nodes and last digits differ. The names
tie each file to the timing corner that you use it with.

The SDC files are for flat timing of the netlist with its SPEF. They count
the port budgets from the clock pin of one register of each clock, the one
nearest the mean clock arrival at all three corners (``-reference_pin``), so
they need no helper script. When you place the block as a macro, its timing
models carry the ports' timing and the SDC files are not read.

The last step of ``make views`` reads the views as you would, in OpenROAD
with the kit's technology and cell LEFs and its Liberty at SS, TT and FF. It
reads the abstract and the three timing models under a parent that holds one
instance of the block, and compares the pins of each model with the
abstract. It then links the netlist against the kit, reads the three SPEF
files (every driver with a load must be annotated), and reads each SDC file.
An error, a warning while a view is read, a constraint that matches no object
or a difference between the pins fails the target. The summary is
``felloe_eq.readback.log``.

The SRAM macros have a typical timing view only and are derated by 10%, so
every timing figure of the block, the timing models included, is an
estimate. The kit's simulation model of the SRAM macros ORs a write into the
old word. When you simulate the netlist, use the project's corrected model of
the same name for ``fakeram_256x128`` and ``fakeram_256x64``.

Figures
-------

The figures below come from layout r21 and the sign-off run of the 1.5 GHz
grade on it (``runs/r21_release_1_5.rst``); the 1.35 GHz power comes from
the same layout's recorded figures.
Figures that involve the SRAM macros rest on their typical-only views and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Outline
     - die 297.216 x 185.760 um, core 292.896 x 181.440 um
   * - Placed instances
     - 116,531 cells without fill and taps, the 16 SRAM macros aside,
       from 95,541 synthesized cells, 20.5% of them SLVT
   * - Clock insertion delay of ``clk`` and ``pclk``
     - see Clocks (timing models of r21)
   * - Power in the workload run
     - 136.3 mW at TT at 1.5 GHz, of which 106.7 mW in the SRAM macros
       (estimate, from their typical views and the 3 mW or 2 mW that the
       analysis adds to each); 127.7 mW at 1.35 GHz
   * - Static IR drop on ``VDD`` and ``VSS``
     - 1.26% (8.8 mV, worst at ``u_dec4``) on ``VDD`` and 1.03% (7.2 mV)
       on ``VSS`` at 1.5 GHz, against the limit of 3%, with the bump feed of
       Supply and 3 mW or 2 mW added for each SRAM macro
   * - Scan chain lengths
     - chains 0 to 14 on ``clk`` with 1,481 or 1,482 flops, chain 15 on
       ``pclk`` with 192 flops
