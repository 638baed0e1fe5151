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

The layout is built by ``make place`` (see ``tools/README.rst`` for the tools
behind each step). Every size below is computed by the flow from the
synthesized netlist, so you only need to change a figure here when you change
a rule in ``flow/settings.tcl``.

Outline
-------

The core is sized for a starting utilization of 56%, counting the macros,
from the area of the synthesized netlist before scan insertion:

.. code-block:: text

   core area   = (cell area + macro area) / 0.56
   core height = sqrt(core area / 1.6)
   core width  = core area / core height

``flow/floorplan.py`` rounds the width up to whole sites (0.054 um) and the
height up to whole rows (0.270 um), and adds a margin of 2.16 um (eight rows)
on every side for the pins. The macros take 16,853.8 um2 (eight
``fakeram_256x128`` of 16.72 x 84 um and eight ``fakeram_256x64`` of
16.72 x 42 um). If the core came out narrower than the macro row, the core
would be widened to the row and the aspect ratio would give way.

.. list-table:: Outline by lane count (first syntheses)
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
macros (``u_dec2s`` low, ``u_dec2s+1`` high) are stacked in one column, so
every column is 84 um high. Each column starts on the core's south edge.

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

which gives 19.0 um at ``LANES`` = 24 and 13.3 um at 12. The narrowest core
that keeps a 10 um channel is 270.7 um wide.

The placement rows are cut 3.0 um beside every macro and up to 2.4 um above
the row, so the joints, the ends and the strips above the macros hold no
cell at all. The channels keep their rows under a soft blockage: global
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

Power grid
----------

The grid runs from the M1 and M2 rails to straps on M9, which are the block's
supply pins. Signals are routed on M2 to M7 only.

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
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 10.8
   * - M7
     - vertical
     - 0.544
     - 21.6
   * - M8
     - horizontal
     - 1.6
     - 43.2
   * - M9
     - vertical, supply pins
     - 1.6
     - 43.2

The macros carry their supplies on M4 across their full width. The core's M5
straps run over the macros and connect to those M4 stripes, so every macro
gets at least three straps of each net. Cuts between M6 and M7 and between M7
and M8 are spaced at 0.080 um, and between M8 and M9 at 0.114 um, because
the generated arrays break the kit's via spacing there. The static drop has
not been analyzed yet. The limit is 3% per rail with 3 mW for each
``fakeram_256x128`` and 2 mW for each ``fakeram_256x64``.

Clocks
------

``clk`` and ``pclk`` enter at the middle of the north edge. The clock tree is
not built yet, so placement is timed with ideal clocks. Port budgets count
from the mean clock arrival at the registers, as the specification's budget
table gives them for the functional mode.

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
20 rows high, west to east and back, and cut into 16 chains: chains 0 to 14
share the ``clk`` flops equally and chain 15 takes every ``pclk`` flop. No
chain ends on the first stage of a synchronizer. ``scan_en`` reaches the
flops through a buffer tree built in placement.

At ``LANES`` = 24 the chains on ``clk`` hold 1,743 or 1,744 flops and chain 15
holds 184.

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

Checks
------

``make check`` runs ``scripts/check_floorplan.py`` on the placed DEF. It
fails unless the outline, the starting utilization, the macro order and
orientation, the channel, joint and end widths, the empty keep-outs, every
pin's edge, layer and offset, the level pass-through pins, the routing and
supply layers, the 16 scan chains (traced net by net from ``scan_in`` to
``scan_out``, on the right clock, not ending on a synchronizer) and the
``scan_en`` buffer tree all hold.
