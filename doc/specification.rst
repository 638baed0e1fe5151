Felloe-EQ specification
=======================

Felloe-EQ is the bitline-interference equalizer of a 16-channel TLC SSD
controller. It sits on the soft-read path and runs when a hard decode fails.
One instance serves all sixteen channels. It takes the five soft-read
bit-planes of a section, removes the coupling of the two neighbors on each
side of every cell in ``LANES`` parallel lanes at one cell per lane per cycle,
and returns a 3-bit decision and a 4-bit reliability for every cell to the
LDPC decoder. When the decoder returns the corrected page bits of a section,
an update pass adapts the coefficients and state means of the section's
block with a power-of-two LMS update.

The block is delivered as one flat ASAP7 hard macro, ``felloe_eq``, with 16
single-port SRAM macros, in two speed grades from one layout: 1.35 GHz and
1.5 GHz (:doc:`speed_grade`). This document is the specification
that the RTL, the reference model in ``model/`` and the testbench in ``tb/``
are built from. Port and register details are in :doc:`interface`.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES`` (L)
     - 12 in the delivered macro (set by trial synthesis, see `Sizing`_)
     - lanes; even, and a divisor of 384 (12, 16 or 24)
   * - cells per lane segment
     - 256
     - lane l owns bitlines 256l to 256l+255 of a section
   * - slots
     - 4
     - sections held in the block at once
   * - blocks
     - 256
     - contexts held in the context memory
   * - ``SCAN_CHAINS``
     - 16
     - chains 0 to 14 on ``clk``, chain 15 on ``pclk``

Data format
-----------

A section is 256 x L cells. Inside the block cells are ordered by offset
first: stream position n = kL + l holds the cell at offset k (0 to 255) of
lane l, which is bitline 256l + k.

Bit-plane input
~~~~~~~~~~~~~~~

Bit-plane beats arrive over ``bp_valid``/``bp_ready`` in groups of five:
planes 0 to 4 of the same 128 stream positions. Bit i of the beat of plane p
in group g is bit p of the level code of stream position 128g + i. A section
is 2L groups, 10L beats (120 at L = 12). The first beat of a section carries
``bp_first`` and the block index ``bp_block[7:0]``. Both are ignored on every
other beat. ``bp_first`` on any beat but the first of a section is a
protocol error and its outcome is undefined.

The level code of a cell is the 5-bit unsigned value ``code`` whose bit p is
the cell's plane-p bit. The equalizer works on ``x = code * 32`` (0 to 992).

Decision output
~~~~~~~~~~~~~~~

An output beat carries offset k of every lane: bits 7l+2 to 7l hold the
decision of lane l and bits 7l+6 to 7l+3 its reliability. Bits 255 to 7L
are zero. A section is 256 beats over ``dec_valid``/``dec_ready``, the first
marked by ``dec_first`` and the last by ``dec_last``. ``dec_tag[7:0]`` holds
the section's tag on every beat of the section. Tags count sections from the
release of the core reset: the first section output after reset has tag 0,
and the count wraps at 256.

Corrected data
~~~~~~~~~~~~~~

Corrected page bits return over ``cd_valid``/``cd_ready`` in the same stream
order, in groups of three beats: the lower, middle and upper page bits of 128
stream positions. A corrected section is 6L beats (72 at L = 12). Its first
beat carries ``cd_first`` and the section's tag on ``cd_tag[7:0]``. A section
whose decode failed is released by a single beat with ``cd_first`` and
``cd_drop`` set, and no update is made for it.

The corrected state of a cell is the inverse Gray code of its page bits: with
``g = {upper, middle, lower}``, the state s is the value for which
``s ^ (s >> 1) == g``. Decisions use the same state numbering, from 0 (the
lowest threshold voltage) to 7.

Transfers
~~~~~~~~~

Every valid/ready interface transfers a beat at a rising edge of its clock at
which both valid and ready are high. Once a source raises valid it holds the
beat unchanged until the transfer, and the block does the same on
``dec_*``. Payload signals are read only at a transfer. Framing errors (a
section's first beat without ``bp_first``, ``cd_first`` inside a corrected
section, ``cd_drop`` without ``cd_first``) have undefined outcomes. Tags are
compared on ``cd_first`` beats only. A tag is unique among the sections in
the block, so the decoder must return or drop every section before 252 newer
sections have been output, or a stale tag can match a new section.

Registers read 0 in every bit that :doc:`interface` does not define, and
writes to those bits have no effect.

Contexts
--------

Each of the 256 blocks has a 512-bit context. Its fields are unsigned bit
ranges of the context word, and all signed fields are two's complement.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
     - Meaning
   * - ``c[i]``, i = 0 to 31
     - 10i+9 to 10i
     - signed 10 bit
     - coefficient of neighbor position p and neighbor state s, i = 8 * pi + s,
       with pi = 0, 1, 2, 3 for p = -2, -1, +1, +2
   * - ``mean[s]``, s = 0 to 7
     - 320+12s+11 to 320+12s
     - signed 12 bit
     - mean equalized value of state s
   * - ``thr[j]``, j = 0 to 6
     - 416+12j+11 to 416+12j
     - signed 12 bit
     - slicing thresholds
   * - ``step_c``
     - 503 to 500
     - unsigned 4 bit
     - right shift of the coefficient update sums
   * - ``step_m``
     - 507 to 504
     - unsigned 4 bit
     - right shift of the mean update sums
   * - ``rel_shift``
     - 510 to 508
     - unsigned 3 bit
     - right shift of the reliability distance
   * - spare
     - 511
     -
     - stored and read back, no function

Context macro m (0 to 3) holds context bits 128m+127 to 128m at the address
of the block index. Over APB the context is sixteen 32-bit words, word i
holding context bits 32i+31 to 32i. The context memory is not initialized:
software writes a block's context before the first section of that block.

Equalization
------------

Slicing
~~~~~~~

A value v is sliced against the thresholds by counting the thresholds that it
reaches::

    slice(v) = number of j in 0..6 with v >= thr[j]

All comparisons are signed and exact (no saturation is needed, because every
operand fits 14 bits). With ascending thresholds this is the usual slicer.
Any threshold order is legal and gives the count above.

Tentative decisions
~~~~~~~~~~~~~~~~~~~

The tentative decision of a cell uses its raw value alone::

    t(l, k) = slice(x(l, k))

Neighbors
~~~~~~~~~

Cell (l, k) has up to four neighbors on the same wordline, at positions
p = -2, -1, +1 and +2. Each neighbor contributes ``c[p][s]``, the coefficient
of its position and its state s. A neighbor at offset k+p inside the lane's own
segment is used with its final decision d when it lies to the left (p < 0) and
with its tentative decision t when it lies to the right. A neighbor in another
lane's segment always uses its tentative decision. A neighbor outside the
section contributes nothing.

.. list-table::
   :header-rows: 1

   * - Position
     - Neighbor cell
     - State used
     - Where it does not exist
   * - -2
     - (l, k-2) for k >= 2, else (l-1, 254+k)
     - d in the own segment, else t
     - l = 0 and k < 2
   * - -1
     - (l, k-1) for k >= 1, else (l-1, 255)
     - d in the own segment, else t
     - l = 0 and k = 0
   * - +1
     - (l, k+1) for k <= 254, else (l+1, 0)
     - t
     - l = L-1 and k = 255
   * - +2
     - (l, k+2) for k <= 253, else (l+1, k-254)
     - t
     - l = L-1 and k >= 254

The equalized value and the final decision of a cell are::

    v(l, k) = x(l, k) - sum over existing neighbors p of c[p][s_p]
    d(l, k) = slice(v(l, k))

v lies between -2048 and 3040 and is held as a signed 13-bit value. The
decisions of a lane are therefore a chain: d(l, k) needs d(l, k-1) and
d(l, k-2). Lane 0's cell 0 has no left neighbor and is sliced with the plain
thresholds.

Reliability
~~~~~~~~~~~

The reliability is the distance from v to the nearer of the two thresholds
that bound the decision, scaled down and saturated::

    lo  = |v - thr[d-1]|  if d > 0, else 4095
    hi  = |v - thr[d]|    if d < 7, else 4095
    rel = min(15, min(lo, hi) >> rel_shift)

Update
------

The update pass runs when a section's corrected data arrives. For every cell
it recomputes v(l, k) exactly as the equalizer did, with the section's own
context copy and its stored final decisions, and forms the error against the
mean of the corrected state cs(l, k)::

    e(l, k) = v(l, k) - mean[cs(l, k)]

The error is replaced by a signed power of two, following the powers-of-two
approximation of the output error in *Dynamic Algorithm Transforms for
Low-power Reconfigurable Adaptive Equalizers*, section V.B. Errors under half
a code step (16) count as zero, and the magnitude saturates at 8:

.. list-table::
   :header-rows: 1

   * - \|e\|
     - \|q\|
   * - 0 to 15
     - 0
   * - 16 to 31
     - 1
   * - 32 to 63
     - 2
   * - 64 to 127
     - 4
   * - 128 and more
     - 8

q takes the sign of e. The sums over the whole section are::

    S_c[p][s] = sum of q(l, k) over cells whose neighbor at p exists and has state s
    S_m[s]    = sum of q(l, k) over cells with cs(l, k) = s

The neighbor states in S_c are those the equalizer used (d or t, as above).
Both sums are exact (signed 18 bit is enough: 256 x 24 x 8 = 49,152).

Write-back
~~~~~~~~~~

When the last cell of the pass has been summed, the block's context is read
as it stands in the context memory at that moment, and every coefficient and
mean is moved by its sum shifted right by the power-of-two step size, in the
manner of the same section::

    c[p][s] = sat10(c[p][s] + (S_c[p][s] >>> step_c))
    mean[s] = sat12(mean[s] + (S_m[s] >>> step_m))

``>>>`` is an arithmetic shift, so the shifted sum is truncated toward minus
infinity. sat10 and sat12 clamp to the signed 10-bit and 12-bit ranges.
``step_c`` and ``step_m`` are those of the context as read for the write-back.
Thresholds, steps, ``rel_shift`` and the spare bit are written back unchanged.
The read and the write are one read-modify-write of the whole context, granted
as described under `Context versions`_.

From release 1.3, ``CTRL.FREEZE`` stops the adaptation. A pass takes the
core's copy of ``FREEZE`` when its ``cd_first`` beat is accepted (the cycle in
which it claims its slot) and keeps it to its end. A pass that took 1 runs
exactly as any other, and its write-back operation is granted and lasts as
long, but the context macros' write enables stay low, so the context is left
as it was. ``STATUS.UPDATES_PENDING`` is 1 while a pass that took 0 has not
written back. The interface document gives the rule at the ports and the
procedure for writing a context while the adaptation is stopped.

Section flow
------------

Slots
~~~~~

The block holds up to four sections, one in each slot. A slot owns one raw
code macro and two decision macros, and a copy of its section's context. It
moves through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - reset, or the update is written back, dropped or given up
     - a section's first bit-plane beat is accepted and the slot is allocated
   * - fill
     - the slot is allocated
     - the section's last raw word has been written (256 cycles at least)
   * - ready
     - the fill is complete
     - the equalizer starts reading the slot (sections equalize in order)
   * - equalize
     - the first raw read
     - the section's last output beat has been accepted at the port
       (``dec_valid``, ``dec_ready`` and ``dec_last`` high)
   * - wait
     - one cycle after the section's last output beat is accepted
     - corrected data with the slot's tag is accepted (claimed), or the slot is
       given up under the allocation rule below. A ``cd_drop`` beat frees the
       slot two cycles after it is accepted
   * - update
     - the slot is claimed by a ``cd_first`` beat with its tag
     - the write-back operation ends, whether it writes or is frozen. With no
       other request waiting at the context arbiter, the operation ends and
       the slot is free at most 54 cycles after the section's last corrected
       beat is accepted (38 at L = 24)

Allocation takes a free slot if there is one. In the default mode, when no
slot is free, a first beat accepted 218 or more cycles after a slot's last
output beat may give up that slot (the wait guard). The oldest such slot
gives up its update: it is reallocated, and the ``DROPPED`` counter
increments. Any other slot in the wait state, and a slot in the update
state, is never given up. Setting
``CTRL.LOSSLESS`` selects the lossless mode, in which no slot is given up and
the input waits for a free slot instead.

``bp_ready`` is low after the last beat of a section until the block can
guarantee a slot for the next section's first beat: a free slot, or in the
default mode a slot that can be given up under the rule above while no slot
is in the ready state. A section admitted in place of a waiting one could not
start before the filled sections ahead of it, so no update is given up while
the equalizer has one queued. The slot is allocated when that beat is
accepted.

A ``cd_first`` beat accepted in the same cycle as that first bit-plane beat,
or one cycle earlier, is in the contested window. When no slot is free, a
claim in the window loses a contested slot to the first beat: if it would
claim the only slot that the first beat can take, the slot is given up and
the corrected section is discarded as stale. A ``cd_drop`` beat in the window
gives its own slot to the first beat, which counts as a contested
``cd_first`` beat (``DROPPED`` and ``STALE`` each increment), and every other
waiting slot keeps its section. A ``cd_first`` beat accepted two or more
cycles earlier claims or frees its slot first, and ``bp_ready`` is computed
with that counted.

Corrected sections
~~~~~~~~~~~~~~~~~~

A ``cd_first`` beat whose tag matches a slot in the wait state claims that
slot. One accepted in the same cycle as its section's last output beat, or
later, finds the slot in the wait state. A claimed slot cannot be given up.
Corrected data whose tag matches no slot in the wait state (a stale or
mismatched section) is accepted in full (6L beats, or the one ``cd_drop`` beat) and discarded,
and the ``STALE`` counter increments once for the section.

Only one update pass runs at a time. Corrected beats of a claimed section are
accepted as fast as the pass consumes them, so ``cd_ready`` can be low for
long periods. The next corrected section's ``cd_first`` beat is accepted once
the previous pass has consumed its last beat.

Decoder turnaround bound
~~~~~~~~~~~~~~~~~~~~~~~~

D is the decoder's turnaround, from a section's last output beat to its
first corrected beat, both as accepted at the ports. The turnaround bound is
D = 217 cycles. A decoder within it never has an update given up, whatever
the pattern of ``dec_ready``. The bound follows from the wait guard of the
allocation rule, and ``bp_ready`` rises in the cycle after the slot may be
given up, so the first beat that takes the slot is accepted 219 cycles after
the last output beat at the earliest. A ``cd_first`` beat accepted two cycles before that first
beat still claims the slot.

Whether the input also keeps its full rate depends on how long a slot is
busy, from its section's first bit-plane beat to the end of its write-back.
At the full rate and L = 12 that is 266 cycles of fill and of waiting for the
equalizer, 267 cycles from the first raw read to the last output beat, D, 229
cycles of corrected beats at the pace of the update pass, and 54 cycles of
write-back, 816 + D cycles in all (the same total at L = 24). A freed slot is
taken by the next first beat two cycles later at the earliest, and a new
section needs a slot every 256 cycles. Four slots therefore keep every update
at the full rate while D is 206 cycles or less, with ``dec_ready`` held high.
For a longer D the lossless mode keeps every update and lowers the input to
no less than 1024 / (818 + D) sections per 256 cycles, and the default mode
does the same within the bound.

Beyond the bound the default mode may give up updates. It gives up a slot
only when a first beat would otherwise wait for it, so with a slow decoder
the input keeps its full rate. Just above the bound a decoder that answers
at an even pace can still claim every slot before the next section needs it,
and the input then slows as in the lossless mode.

At L = 24 the corrected-data input takes 257 cycles per section at its
fastest, so with every update kept the input runs at no more than 256/257 of
the full rate.

Context versions
----------------

A section's context is read when its first bit-plane beat is accepted and is
kept with its slot until the slot is freed. The equalizer and the update pass
both use that copy, so the update recomputes exactly the values that were
sliced.

A section sees every update of its block whose last corrected beat was
accepted before the section's first bit-plane beat (in an earlier cycle), and
no other. If such an update has not been written back yet, the context read
waits for its write-back. A frozen update has nothing to see, and the read
still waits for its write-back operation. A section therefore follows from
the order of events at the ports alone, except that a pass whose ``cd_first``
beat falls while a ``CTRL`` write that changes ``FREEZE`` is in flight may
take either value.

Every write to a context is a whole read-modify-write granted by one arbiter:
update write-backs and APB context writes alike. No other access to the same
context starts between its read and its write, so two writes to one block
both land, in grant order. The arbiter serves, in this order of priority, a
waiting section context read, an update write-back and an APB access.

An APB context write is applied at one point between the start of the APB
transfer and its completion. A section whose first beat is accepted after the
APB transfer completes sees it, and a section whose first beat was accepted
before the transfer started does not. For a section in between, the order is
free. An APB context read returns the context as it stands at one point
within the transfer.

Resets and clocks
-----------------

``clk`` (1.35 GHz, or 1.5 GHz in the faster grade) runs the data path. ``pclk`` (100 MHz, asynchronous to
``clk``) runs the APB registers. ``rst_n`` resets the core domain and
``presetn`` the APB domain, both active low. Both clocks run while a reset is
held.

Each reset asserts asynchronously into its synchronizer and reaches the logic
as a synchronous signal: two flip-flops with an asynchronous clear, then two
plain flip-flops, so that registers, clock-gate enables and port gating see
both assertion and release on clock edges. The logic is in reset at every
rising edge from the third after the pin falls to the fourth after it rises,
both included. The first cycle out of reset ends at the fifth rising edge.
``test_mode`` bypasses the synchronizers, so that scan controls every
register's reset.

No port accepts a transfer while the logic behind it is in reset: each
handshake output (``bp_ready``, ``cd_ready``, ``dec_valid``, ``apb_ready``)
is the AND of its register and a local copy of its domain's synchronous
reset, so it falls in the same cycle as the logic enters reset. A transfer
accepted before that edge is lost with the rest of the domain's state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Lost
     - Kept
   * - ``rst_n`` alone
     - every slot and section in flight (the output stops mid-section), pending
       updates, the counters, the tag count, the core copy of ``CTRL``
     - the context memory, the APB registers
   * - ``presetn`` alone
     - ``CTRL`` (returns to 0, ``FREEZE`` too), ``CTX_BLOCK``, an APB transfer
       in progress
     - everything in the core domain, which keeps streaming with the mode and
       ``FREEZE`` value it has until the new ``CTRL`` value arrives

A reset must be held for at least four cycles of its clock. Every write
to a context is made to the four context macros in one cycle, so a core reset
either lets a whole write land or none of it. ``pt_out_valid`` and the valid
bits of both pass-through stages are cleared by the core reset.
A ``CTRL`` value takes effect in the core when it arrives. A slot decision
made before that stands, and so does the ``FREEZE`` value that a pass took at
its claim. Back-to-back ``CTRL`` writes each complete on APB at
once, and the newest value is sent as soon as the previous handshake has
ended. A core access that the core has already taken when ``presetn``
asserts is carried out, and its answer is dropped.

When either reset ends, the APB domain sends ``CTRL`` to the core again. After
a core reset, ``bp_ready`` and ``cd_ready`` stay low until that value has
arrived. The decoder must be reset together with ``rst_n``.

The core accesses are a read of ``DROPPED`` or ``STALE`` and a read or write
of ``CTX_DATA``. One that starts while the core is in reset, or whose core
enters reset before it completes, ends with ``apb_slverr`` and read data 0,
and a write is not applied, for a core reset of any legal length. The APB
side learns of every core reset through a handshake: after its reset the core
does not call itself ready again until the APB side has seen it in reset and
acknowledged that. The exception is a core reset in the last few ``pclk``
cycles of an access, which :doc:`interface` describes under Side effects.

Every register but the reset synchronizers is a mux-D scan flop with a
synchronous reset or none. Clock gates are instantiated per lane and per
pipeline group, enabled by data valid, and opened by reset and by
``scan_en``, so that every register sees the reset and the shift clock.

Spare cells
-----------

The layout carries 180 spare cells for later metal-only changes, in 18 groups
of ten: one beside each lane, one at the slot controller, one beside each
context bank and one beside the APB logic. Each group holds two NAND2, two
NOR2, one AOI22, one OAI22, two inverters, one buffer and one scan flop,
with every input tied low through the group's tie cell. They take no part in
the function, scan or the clock tree until a change connects them.
:doc:`floorplan` gives their places.

Pipeline and latency
--------------------

The architecture fixes two latencies. Each lane's final decision selects its
right neighbor's correction in the next cycle, and a section's first output
beat leaves at most 12 cycles after its first raw read, without
backpressure.

Cell k+1's partial value, holding its +1, +2 and -2 terms, is registered one
stage ahead of its slicing. Its +1 term is subtracted as the cell enters the
last place of the neighbor window, its +2 term when it fires, and its -2 term
in the next stage. In the last stage the seven differences between the
partial value and the thresholds are formed while the decision of cell k
selects coefficient ``c[-1][d(k)]``, and each difference is compared with
that coefficient, all in one cycle: threshold i is reached when the partial
value minus ``thr[i]`` is at least the coefficient. Lane 0's cell 0 and the
segment starts select with the tentative decision or no term, as the
neighbor table says.

The first output beat is counted from the clock edge at which a raw macro
samples the address of offset 0 for equalization (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - raw macro samples offset 0
   * - 1
     - raw word 0 at the slot multiplexer
   * - 2
     - codes at the lane inputs
   * - 3
     - tentative decisions t(k)
   * - 5
     - t(2) registered, the last neighbor that cell 0 needs; cell 0's +1
       term subtracted
   * - 6
     - cell 0's +2 term subtracted
   * - 7
     - cell 0's partial value with its -2 term
   * - 8
     - d(0) and v(0)
   * - 9
     - reliability
   * - 10
     - beat at the egress next to the east edge
   * - 11
     - ``dec_data`` port register (first beat leaves)

Offsets 254 and 255 of every lane are kept in registers for each filled slot
when they are written, so the equalizer can read offsets in order from 0.

Egress and credits
~~~~~~~~~~~~~~~~~~

A raw read for equalization is issued only with an output credit in hand. A
credit is spent at the raw read and returns when the beat leaves the egress
FIFO at the port. The egress FIFO holds 16 beats, more than the 12-cycle loop
from the read to the port plus the credit's return, so ``dec_ready`` held high
never throttles the stream.

Throughput
~~~~~~~~~~

The sustained rate is one cell per lane per cycle: 256 cycles per section.
The bit-plane input needs 10L beats per section against 256 raw writes, so
``bp_ready`` throttles the input to 120 beats in 256 cycles at L = 12. The
figure ``cell_rate`` is the cells delivered per lane per cycle between the
first and the last output beat of a run, and must be at least 0.99.

Clocking and timing budgets
---------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty (setup, hold)
   * - ``clk``
     - func
     - 740.7 ps (1.35 GHz grade), 666.6 ps (1.5 GHz grade)
     - 22 ps, 8 ps
   * - ``pclk``
     - func
     - 10 ns
     - 22 ps, 8 ps
   * - ``clk``, ``pclk``
     - shift
     - 10 ns
     - 22 ps, 8 ps

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, each with 5% on-chip
variation early and late. The block is one flat level with no hardened
partition, so there is no hierarchy to time flat, and the whole IR-drop
budget of 3% per rail is this level's share. The SRAM macros have a typical view only and are
derated by 10%.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Input and output delay (func)
   * - bit-plane input
     - ``bp_*``
     - west
     - 330 ps
   * - pass-through in
     - ``pt_in_*``
     - west
     - 370 ps
   * - decisions
     - ``dec_*``
     - east
     - 300 ps
   * - corrected data
     - ``cd_*``
     - east
     - 300 ps
   * - pass-through out
     - ``pt_out_*``
     - east
     - 370 ps
   * - APB
     - ``apb_*``
     - north
     - 4 ns on ``pclk``
   * - scan and test
     - ``scan_*``, ``test_mode``
     - north
     - 300 ps on ``clk`` for chains 0 to 14 and 4 ns on ``pclk`` for chain
       15; in the shift mode 4 ns on the chain's clock. ``test_mode`` is
       static in both modes

In the shift mode every port keeps its functional budget scaled to the 10 ns
period: the interfaces on ``clk`` have 4 ns in and out, APB keeps 4 ns.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.
Budgets count from the mean clock arrival at the registers, so every port
register sits next to its pin. ``rst_n`` and ``presetn`` are asynchronous
inputs with a maximum delay to their synchronizers.

Pass-through bus
~~~~~~~~~~~~~~~~

``pt_in_data[255:0]``, ``pt_in_valid`` and ``pt_in_tag[14:0]`` pass through two
register stages to ``pt_out_*``, two cycles later and unchanged. Each of the
three segments (input to the first stage, first to second stage, second
stage to output) has one cycle less the port budget where it meets a port.
The first stage is placed next to the west edge and the second next to the
east edge, each inside a region 20 um wide over the band of the bus's pins,
so the crossing between them has a cycle of its own. Bit i enters and leaves at the same y on both
edges.

Design
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``eq_bp_ingress``
     - registers the bit-plane port next to the west edge, skid buffer for the
       registered ``bp_ready``
   * - ``eq_transpose``
     - a ring of three 128-position groups turns plane beats into level codes;
       one raw word (L codes of one offset) leaves per cycle. 384 is a
       multiple of L, so each word has a fixed place in the ring. Because 128
       is not a multiple of L, the lane of each code rotates from group to
       group (the segment shuffle)
   * - ``eq_slot_ctrl``
     - slot states, raw and decision macro ports, tags, output credits
   * - ``eq_lane`` (x L)
     - tentative slicing, coefficient selection, the decision feedback loop,
       reliability, and in the update pass the quantized error of each cell
   * - ``eq_egress``
     - packs output beats into the 16-entry FIFO next to the east edge
   * - ``eq_cd_ingress``
     - checks the tag and turns corrected page bits into one 3-bit state per
       lane per cycle
   * - ``eq_reduce``
     - sums quantized errors across lanes per coefficient (32) and per mean
       (8), and accumulates them over the section
   * - ``eq_ctx``
     - context macro port and its arbiter, per-slot context copies, current and
       next tables for the equalizer and a third for the update pass
   * - ``eq_apb``
     - APB registers on ``pclk`` and the request and acknowledge handshakes to
       the core
   * - ``eq_passthru``
     - the two stages of the pass-through bus
   * - wrappers
     - ``eq_sram_256x128``, ``eq_sram_256x64``, ``eq_clock_gate``,
       ``eq_sync``, ``eq_reset_sync``

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Word
     - Address
   * - raw codes
     - 4 x ``fakeram_256x128``, one per slot
     - lane l's code in bits 5l+4 to 5l
     - offset k
   * - decisions
     - 8 x ``fakeram_256x64``, two per slot
     - lanes 0 to L/2-1 in the low macro, L/2 to L-1 in the high one, 3 bits
       each
     - offset k
   * - contexts
     - 4 x ``fakeram_256x128``
     - one quarter of a context
     - block index

Each raw macro sees one writer or one reader per cycle. The macros have no
write mask, so every context write is a read-modify-write. The kit's
simulation model ORs a write into the old word; simulation uses a corrected
model of the same name. The macros have a typical timing view only: with the
10% derate their clock to output is about 240 ps and every input needs about
55 ps of setup and of hold.

Sizing
------

``LANES`` is set from the first synthesis so that the placed design comes
nearest 85,000 instances. The figures are recorded in :doc:`floorplan`.

Verification
------------

The reference model (``model/felloe_model.py``) is written from this
document and is bit-exact for decisions, reliabilities, tags, update sums,
truncation, saturation and context write-backs. The testbench is self-checking
against vectors that the model generates into ``tests/cases/``. Each finding
of the design review has a run, an assertion or a measurement, listed in
:doc:`design_review`.
