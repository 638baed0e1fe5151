Floorplan
=========

``felloe_eq`` is a rectangle 1.6 times as wide as it is high, with its long
side running west to east. The sixteen SRAM macros form one row along the
south edge, and the lanes fill the band above them. Data enters at the west
edge and leaves at the east edge, and the pass-through bus crosses the block
in a band of its own just below the north edge.

.. image:: images/felloe_eq_placed.png
   :width: 600
   :alt: Placed felloe_eq with the macro row along the south edge

The layout is built stage by stage: ``make place``, ``make cts``, ``make
route`` and ``make final``, and ``make views`` collects what the parent needs
(see ``tools/README.rst`` for the tools behind each step). Each stage saves
its database under ``build/felloe_eq`` and is redone only when the content of
its inputs changes. The outline is fixed by the netlist of RTL freeze, and
the sizes inside it are computed by the flow, so you only need to change a
figure here when you change a rule in ``flow/settings.tcl``.

Outline
-------

The outline is the die, pin margins included, and it is a rectangle of
1.6 : 1. It was fixed at RTL freeze (commit ``bc7cb49``) for a starting
utilization of 56%, counting the macros, from the area of the synthesized
netlist before scan insertion. The core lies inside a margin of 2.16 um
(eight rows) on every side, which holds the pins.

.. code-block:: text

   cell area + macro area = 12,881.8 + 16,853.8 = 29,735.6 um2
   core area              = 29,735.6 / 0.56 = 53,099 um2
   die height h           : (1.6 h - 4.32) x (h - 4.32) = 53,099, so h = 185.69 um
   core height            = 185.69 - 4.32 = 181.37, up to whole rows (0.27 um): 181.44 um
   die height             = 181.44 + 4.32 = 185.76 um
   die width              = 1.6 x 185.76 = 297.216 um
   core width             = 297.216 - 4.32 = 292.896 um, exactly 5,424 sites of 0.054 um

The die is 297.216 x 185.76 um (55,211 um2, 1.600 : 1) and the core
292.896 x 181.44 um (53,143 um2), which gives 55.95% for the freeze netlist.
``flow/floorplan.py`` holds the two freeze areas and repeats this
arithmetic, and it prints the utilization of the netlist being built beside
it.

The 1.5 GHz grade drops into the slot of the 1.35 GHz macro, so it keeps this
outline. Its RTL freeze netlist (commit ``7eb0d7d``) has 14,350.7 um2 of
cells before scan insertion, which gives a starting utilization of
(14,350.7 + 16,853.8) / 53,143 = 58.72%. ``flow/floorplan.py`` holds that
area too, and the floorplan check holds the starting utilization of the
netlist being built to within one point of it. The macros take 16,853.8 um2 (eight ``fakeram_256x128`` of 16.72 x 84 um
and eight ``fakeram_256x64`` of 16.72 x 42 um).

The first layouts sized the core, not the die, at 1.6 : 1, which made the
die 295.81 x 186.57 um (1.586 : 1). The trial syntheses that set ``LANES``
were sized that way:

.. list-table:: Trial outlines by lane count (core at 1.6 : 1)
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Cell area (um2)
     - Core (um)
     - Die (um)
     - Utilization
   * - 24
     - 139,512
     - 20,057
     - 324.76 x 203.04
     - 329.08 x 207.36
     - 56.0%
   * - 12
     - 84,886
     - 12,683
     - 290.52 x 181.71
     - 294.84 x 186.03
     - 56.0%

Macro row
---------

The macros stand in twelve columns of 16.72 um, 200.64 um in all, in the
order of the data flow: the four raw-code macros (``u_raw0`` to ``u_raw3``)
at the west end, the four context macros (``u_ctx0`` to ``u_ctx3``) in the
middle and the eight decision macros at the east end. A slot's two decision
macros (``u_dec2s`` low, ``u_dec2s+1`` high) are stacked in one column with
a gap of one row (0.27 um) between them, so every column is about 84 um high.
Each column starts on the core's south edge. Without the gap the router
reached the top pin of each lower decision macro with M4 metal that broke the
spacing to the upper macro's supply strip, which left six markers that it
could not remove.

All pins of a macro lie on one edge, on M4. Columns are therefore placed in
mirrored pairs: the west column of a pair is flipped (``MY``) so that its pins
face east, and the east column keeps ``R0`` with its pins facing west. The
two pin edges face a shared channel, and the backs of neighbouring pairs meet
at a narrow joint.

.. list-table:: Keep-outs around the macros
   :header-rows: 1

   * - Place
     - Width
     - Reason
   * - channel between a pair
     - at least 10 um, with the spare width of the core
     - pin escape for two columns
   * - joint between pairs
     - 1.08 um
     - no pins, the macros' obstructions only need a gap
   * - west and east ends
     - 2.0 um
     - no pins, rows this narrow would hold no tap
   * - above each macro
     - 2.16 um, cut up to the next row boundary
     - no pins on the top edge

A channel faces the pins of two columns: 2 x 267 for two
``fakeram_256x128`` (128 data in, 128 data out, 8 address, write and chip
enable, clock) and up to 2 x 278 for two stacked pairs of ``fakeram_256x64``.
A 10 um channel offers 277 vertical tracks on M3, 208 on M5 and 156 on M7,
641 in all against at most 556 pins, before any wire leaves over the macros
on M5 to M7. The channel width is

.. code-block:: text

   channel = (core width - 2 x 2.0 - 12 x (16.72 + 0.054) - 5 x 1.08) / 6

which gives 13.70 um in this outline. The narrowest core
that keeps a 10 um channel is 270.7 um wide.

The placement rows are cut 3.0 um beside every macro and up to 2.4 um above
the row, so the joints, the ends and the strips above the macros hold no
cell at all. Each strip starts at the top of its own column, so rows begin
at 88.56 um above the single macros, which end at 86.16 um, and at 88.83 um
above the stacked pairs, which end at 86.43 um. The channels keep their rows under a soft blockage: global
placement leaves them to the wires, and repair can still put the buffers that
the macros' pins need there (about five for each input, for hold). The
endcaps at their row ends stay outside that blockage.

Pins
----

``flow/pin_order.csv`` lists every port with its edge and an offset in um.
It is written by ``flow/pin_order.py``, so you change the script and run it
again rather than edit the file. On the west and east edges the offset is
measured down from the die's top edge, and on the north edge from the
middle of the die, positive to the east. ``flow/pins.tcl`` snaps each pin to
the nearest track of its layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
   * - west
     - ``pt_in_*`` band, then ``bp_*``
     - M4
     - 0.096 um
   * - east
     - ``pt_out_*`` band, then ``dec_*`` and ``cd_*``
     - M4
     - 0.096 um
   * - north, centred
     - ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, ``pclk``,
       ``presetn``, ``apb_*``, ``scan_out``
     - M5
     - 0.288 um

The pass-through band starts 1 um below the top edge and holds
``*_valid``, ``*_tag[0..14]`` and ``*_data[0..255]`` in that order. Bit i of
``pt_in`` and bit i of ``pt_out`` share one offset, so they sit at exactly the
same y. The band is 26 um deep. The other side pins start 3 um below it and
end about 70 um below the top edge, well above the macro row.

The two register stages of the pass-through bus are fenced next to their
pins. ``flow/place.tcl`` gives each stage an inclusive region 20 um wide at
its edge and 27.6 um deep below the core's top, which covers the pin band;
other cells may still use it. Without the regions the placer set both stages
in the east half of the crossing (layout r11).

Power grid
----------

The grid runs from the M1 and M2 rails to straps on M9, which are the block's
supply pins. Signals are routed on M2 to M7 only, so M8 and M9 belong to the
grid over the whole block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12 (0.216 over the macros)
     - 5.4 (2.7 over the macros)
   * - M6
     - horizontal
     - 0.288
     - 5.4 (2.7 over the macros)
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 2.0
     - 8.0
   * - M9
     - vertical, supply pins
     - 2.0
     - 8.0

A pitch holds one strap of each net. On M8 and M9 the straps are at the
widest that the kit allows (2.0 um) and at the closest pitch that pdngen
accepts for that width (8.0 um), so each net covers a quarter of both
layers.

The macros carry their supplies on M4 across their full width. A grid of
their own puts M5 and M6 straps over each macro at half the core's pitch,
joined to the M4 stripes below and to the core's M7 above. The decision
columns, where the macro current meets the repair and clock buffers of the
channels, had the largest drop of the block. Cuts between M6 and M7 and
between M7 and M8 are spaced at 0.080 um, and between M8 and M9 at
0.114 um, because the generated arrays break the kit's via spacing there.

The static drop is limited to 3% per rail, with 3 mW for each
``fakeram_256x128`` and 2 mW for each ``fakeram_256x64``. The drop is
computed with the block fed as the parent feeds it, through bumps above its
M9 straps (see the integration notes, Supply). Each net has bumps on a square
lattice of 43.2 um, the ``VSS`` lattice half a pitch east and north of the
``VDD`` lattice, with a ``VDD`` bump 10.8 um west and 10.8 um south of the
block's centre. That gives 28 bumps a net. Each bump is a 16 um pad that
feeds every M9 strap of its net under it, and ``scripts/feed_points.py``
writes the points along those straps into ``signoff/felloe_eq.feed.toml``.
Run it again after a change to the outline or to the M9 straps.

The first grid had M5 and M6 at 10.8 um, M7 at 21.6 um and 1.6 um straps on
M8 and M9 at 43.2 um, and dropped 23.7% on ``VDD`` at 125 mW (run r04). With
the platform's M5 and M6 pitches and 2.0 um straps at 10.8 um on M8 and M9,
fed at one point a bump with the ``VSS`` bumps offset only along the
straps, run r08 dropped 4.24% on ``VSS`` and 2.04% on ``VDD``.

Clocks
------

``clk`` and ``pclk`` enter at the middle of the north edge. Placement is
timed with ideal clocks. ``make cts`` then builds a buffer tree for each
clock from LVT buffers (``BUFx4`` to ``BUFx16f``, with a ``BUFx24`` root),
with the skew bounded to 25 ps, the slew at the register clock pins held to
60 ps at SS, and the clock wires estimated on M5, which carries the upper
levels of the tree. Sign-off allows 60 ps at TT, and a tree built without the
slew bound left 95 clock pins over it (run r04).

The SRAM clock pins are taken off the tree before it is built and hung on the
register tree after it. Each macro is hung beside the leaf net whose driver
is nearest its clock pin, on the part of ``clk`` that no clock gate stands
behind. It takes its clock from the net that drives that leaf's buffer,
through a ``BUFx8`` of its own placed beside the leaf's buffer, so that it is
clocked with the leaf's registers and the wire to the macro does not slow
their edges. Left to itself, the tree builder gives the macros a tree of
their own that is balanced apart from the registers, and hold repair at the
macro inputs then pays for the difference.

Up to release 1.1 each macro hung below the leaf net, one buffer after the
leaf's registers. Every SRAM input needs about 50 ps of hold (55 ps with
the 10% on the macros' checks), so the later macro clock cost hold buffers
at all of them. Hung one level up (layout g02), the hold buffers that end
at macro pins or at the logic in front of them fell from 1,832 to 1,379,
and those of the whole block from 3,506 to 3,045, against layout r15 with
the macros below the leaf. The router's setup at SS rose from +9.4 ps to
+10.6 ps.

After the tree the constraints are read again with ``::clock_tree_built``
set, so the port budgets count from the registers' mean arrival, as
sign-off counts them. Setup and hold are then repaired with both corners
loaded (SS for setup, FF for hold).

Hold repair aims 3 ps above the 8 ps hold uncertainty, at the clock tree,
on the global routes and after detailed routing. The figure comes from this
block's own runs. In r13 the worst FF hold read +0.7 ps at the clock tree,
-16.0 ps on the first global routes (the routed clock nets part later than
their estimate), +10.0 ps after repair on the global routes, +10.8 ps on
the detailed routes and +10.6 ps in sign-off. Hold repair on the global
routes is therefore within 1 ps of the routed and signed-off figures, and a
small margin covers that. The 10 ps used up to release 1.1 padded every
end that was within it, and the FF sample of the hold report
(``runs/r13_hold_report.rst``) found buffered scan links left with 20 to
34 ps.

Hold repair takes the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT)
from the clock tree on. The dont-use list bars every sub-unit drive, which
left ``BUFx2`` and ``BUFx4`` as the only hold buffers, so that a long hold
took chains of up to eight of them. The delay cells are unbarred only in
the stages that repair hold.

The routed repair keeps 10 ps of setup in hand. Sign-off's extraction read
setup 6 ps above the router in r13.

The shift mode is loaded as a second mode beside the functional one from the
clock tree on, at both corners, so its paths are repaired and reported too.
One such path is the reset: with ``test_mode`` set, ``rst_n`` drives the
register resets directly and its removal check needs about 80 ps more delay at
SS than the wire gives.

In the shift mode both clocks run at 10 ns and every port keeps 4 ns in and
out on its own clock:

.. list-table:: Shift-mode budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``scan_in[0..14]``, ``scan_out[0..14]``, ``bp_*``, ``pt_*``, ``dec_*``,
       ``cd_*``, ``rst_n``
     - ``clk``
     - 4 ns
   * - ``scan_in[15]``, ``scan_out[15]``, ``apb_*``, ``presetn``
     - ``pclk``
     - 4 ns
   * - ``test_mode``, ``scan_en``
     - none
     - held at 1 by case analysis

In the functional mode ``test_mode`` and ``scan_en`` are held at 0. The scan
ports carry no functional data, but the last flop of each chain still drives
its ``scan_out``, so they keep a budget there too: 300 ps on ``clk`` for
chains 0 to 14, as the decision port has, and 4 ns on ``pclk`` for chain 15.

Scan
----

After the floorplan every ``DFFHQN`` flop is swapped for the ``SDFH`` flop of
the same drive and threshold, with its scan enable on ``scan_en``. The
reset synchronizers stay plain: their first two stages have an asynchronous
clear and no scan twin, and the two stages after them are found by what they
sample. After a first global placement the flops are sorted along bands
20 rows high, west to east and back, and stitched into 16 chains, so that
timing-driven placement and repair see the scan nets. ``scan_en`` reaches
the flops through a buffer tree built in placement.

Once the clock trees are built the chains are stitched again in the order
of the trees (``flow/scan_order.tcl``). Each clock tree is walked from its
port: on every net the flops come first, nearest neighbour from where the
walk stands, and then each branch below the net, nearest first. Chains 0 to
14 cut the ``clk`` order into equal parts and chain 15 takes the ``pclk``
order. No chain ends on the first stage of a synchronizer. Each chain keeps
its ports and the port buffers and inverter pairs next to them, and buffers
that drove only a scan input are removed. Towards ``scan_out`` only cells
that drive nothing but that path move with the chain's end. Repair often
shares an inverter between the path to ``scan_out`` and functional loads,
and the first version of this step moved such an inverter with the chain,
which broke the function (run r16).

Consecutive flops then share a leaf net, or the branch point just above
it, so that the clock paths of a scan link part at a leaf. With the
location order of r13, 11,504 of the 20,095 links parted two to eight nets
above the leaves, where the 5% derate on the unshared clock path costs up
to 14 ps at FF, and those links took 9,389 hold buffers. A lockup latch was
weighed for the links that still part higher up, and a delay cell was
kept: a latch is larger than a delay cell, and these links are a few
hundred.

At ``LANES`` = 12 the chains on ``clk`` hold 1,481 or 1,482 flops and chain 15
holds 192 (scan chain file of run r21).

Spare cells
-----------

Placement adds 18 groups of spare cells, so that a later functional change
can be made in the metal layers alone. Each group holds ten RVT cells and a
tie cell of its own (``TIELOx1``). Every input of the group is tied low
through that tie cell and every output is left open, so a change wires the
cells it needs to the logic nearby and takes their inputs off the tie net.

.. list-table:: Spare groups
   :header-rows: 1

   * - Groups
     - Placed beside
   * - ``lane0`` to ``lane11``
     - the centroid of the placed cells of ``g_lane[i].u_lane``
   * - ``slot``
     - the centroid of the placed cells of ``u_slot_ctrl``
   * - ``ctx0`` to ``ctx3``
     - the middle of the top edge of ``u_ctxN.u_macro``, above its 2.16 um
       halo
   * - ``apb``
     - the centroid of the placed cells of ``u_apb``

.. list-table:: Cells of one group
   :header-rows: 1

   * - Cell
     - Count
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - ``INVx2``
     - 2
   * - ``BUFx2``
     - 1
   * - ``SDFHx1``
     - 1

That makes 180 spare cells and 18 tie cells. The mix and the count
(``spare_count``) are set in ``flow/settings.tcl``, and placement stops
when the groups it builds do not add up to that count. Each cell is named for
its group and kind, such as ``spare_lane3_nand2_0``. The tie cell of that group
is ``spare_lane3_tielo`` and its net ``spare_lane3_low``.

The groups are built in ``flow/place.tcl`` after the timing-driven global
placement and the tie repair, so each group keeps its single tie cell. Each
group is set down in one row centred on its anchor, and detailed placement
then legalizes it with the other cells, within about 3 um of the anchor.
Placement writes ``build/felloe_eq/spare_cells.csv``, which gives every spare
and tie cell with its cell, its group and its lower-left corner in um. The
clock tree stage can still move a cell by a row, so take the positions from
the final DEF when you plan a change.

The gates, the tie cells and the tie nets are kept out of repair with
``set_dont_touch``. The flop is not, because the tree builder stops on a flop
under dont_touch. Its clock, ``D``, ``SI`` and ``SE`` are tied low instead,
so no clock tree reaches it, it is on no scan chain, and the restitching
after the clock tree passes it by. The routed check leaves these 18 clock
pins out of its count of unclocked registers.

Note that a lane's cells are spread over most of the core's width, so the
twelve lane groups stand within about 30 x 12 um of one another in the middle
of the lane band.

Sizing
------

``LANES`` is chosen so that the placed design comes nearest 85,000
instances. The same RTL, synthesized at two lane counts and each carried
through placement (runs p08 and s12b), gives:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Placed instances
     - Setup WNS at placement
   * - 24
     - 139,512
     - 164,642
     - met (worst +14.9 ps)
   * - 12
     - 84,886
     - 101,191
     - met (worst +14.8 ps)

Each lane adds about 4,550 synthesized cells and 5,290 placed instances, and
the rest of the block about 37,700 placed instances:

.. code-block:: text

   placed(L) = 37,700 + 5,290 x L
   placed(L) = 85,000  =>  L = 8.9

A lane count under 12 is outside the specification's range, so 12 is the
value that comes nearest the target, at 101,000 placed instances. At 24 the
synthesized netlist (140,000 cells) is also above what one sign-off run on
this machine holds (about 110,000 cells).

Threshold flavors
-----------------

The block allows at most 28% SLVT cells. Synthesis prices leakage so that
about 18% of its cells are SLVT. Setup repair in placement raises that to
about a third, so placement then swaps every SLVT cell with more than 60 ps
of slack for the LVT cell of the same size and repairs again without
changing flavors. At ``LANES`` = 24 that left 25.8% SLVT cells with setup met, and 18.9% at 12.
Setup repair after the clock tree raises the share again, so the clock tree
stage makes the same swap whenever the share is above 28%.

Placement keeps the buffer at each signal port out of repair, so that no
port is left on bare logic. Up to release 1.1 that loop also took the
supply ports, whose nets reach every cell, and so kept the 3,255 buffers
that synthesis put in out of repair as well (the log's 9,606 counted every
buffer once for each supply and the port buffers once more). The supply
ports are now passed by and the 1,032 port buffers alone are kept.

Routing
-------

``make route`` routes the signals on M2 to M7 and the clock nets on M4 to M7.
Global routing must end with no overflow, or the stage stops. On the first
routes about 2,600 gcell edges are short of tracks. The extra rounds clear
them, and the final report is read before detailed routing (run r05):

.. code-block:: text

   Layer    Resource   Demand   Usage
   M2        1247509   177747   14.3%
   M3        1791948   354493   19.8%
   M4        1330205   399937   30.1%
   M5        1844709   217447   11.8%
   M6        1279751   294459   23.0%
   M7        1324104   179661   13.6%
   Tightest area (147.1, 95.8) (149.3, 98.0) um: 117% of what detailed routing
   can fill; 0.5% of the die is above 100%.

The tightest spot lies over the lanes in the middle of the die, not at the
mouths of the macro channels. Setup and hold are repaired on the global
routes, and the kit's LEF has no antenna rules, so the antenna check only
confirms that it finds nothing. After detailed routing the timing is repaired
once more on extracted parasitics and the changed nets are routed again.
Every row is then filled with the filler of its own flavor, the taps staying
where they are, and the final timing is taken on extracted parasitics at both
corners and in both modes.

Routed ECO and final layout
---------------------------

``make eco`` reads the routed database, extracts its parasitics and reports
setup, hold, slew, load and fanout in both modes at both corners. If any of
them fails, it takes the fill out, repairs on the routed database (only the
touched nets are routed again), puts the fill back and saves ``eco.odb``;
otherwise it saves the routed database unchanged. ``make final`` starts from
``eco.odb`` and writes ``final.odb``, ``final.def``, the netlist ``final.v``
without taps and fill, the parasitics ``final.spef`` and the merged
``final.gds``. The GDS holds the cells of the three flavor libraries, and the
SRAM macros stay empty boxes, because the kit has no layout for them.

``make views`` builds the hand-off in ``build/felloe_eq/views``, and the
integration notes list each file with how it is made. Each corner's timing
model and parasitics are written in a session of their own, with only that
corner's libraries loaded. The kit's extraction rules hold one model, so the
three parasitic files are three extractions of the same model.

Checks
------

``make check`` runs ``scripts/check_floorplan.py`` on the placed DEF. It
fails unless the outline, the starting utilization, the macro order and
orientation, the channel, joint and end widths, the empty keep-outs, every
pin's edge, layer and offset, the level pass-through pins, the routing and
supply layers, the 16 scan chains (traced net by net from ``scan_in`` to
``scan_out``, on the right clock, not ending on a synchronizer), the
``scan_en`` buffer tree and the number of spare cells (``spare_count``) all
hold.

``make route-check`` reads the reports of the ECO stage, which repairs the
last violations of the routed database and gives the database that the final
stage writes out, with ``flow/check_route.py``. It fails on an unconstrained endpoint or unclocked
register, a constraint that matches nothing in the stage's log, a macro that is
unplaced, off the grid, outside the core or overlapping another, a supply pin
off its net or a supply net in pieces, a net without wire or with a wiring
fault, a marker of the router, or negative slack in either mode at either
corner that ``signoff/pending`` does not list. ``make ci`` runs the flow
through detailed routing, this check and the equivalence of the routed
netlist with the RTL.
