Felloe-EQ interface
===================

``felloe_eq`` has two clock domains. The core domain on ``clk`` carries the
bit-plane input, the decision output, the corrected data from the decoder and
the pass-through bus. The APB domain on ``pclk`` holds the control registers
and reaches the core over request and acknowledge handshakes. This document
describes what you see at the ports and registers. The data formats, the
section flow and the update are defined in :doc:`specification`, and the
rules below refer to its sections by name.

The top has two parameters, ``LANES`` (L) and ``SCAN_CHAINS`` (16). The
delivered macro has L = 12. Every figure below that depends on L is given for
L = 12, some also for L = 24.

Ports
-----

Every port on ``clk`` or ``pclk`` is sampled or driven at the rising edge of
its clock, and its register sits next to its pin. Every handshake output
(``bp_ready``, ``cd_ready``, ``dec_valid``, ``apb_ready``) is a register ANDed
with a local copy of its domain's synchronous reset. None of them depends
combinationally on a port input.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 12 7 53

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - north
     - Core clock, 1.35 GHz (740.7 ps) or, in the 1.5 GHz grade, 666.6 ps in
       the functional mode, and 100 MHz in the shift mode.
   * - ``pclk``
     - 1
     - in
     -
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - north
     - Core domain reset, active low.
   * - ``presetn``
     - 1
     - in
     - asynchronous
     - north
     - APB domain reset, active low.
   * - ``test_mode``
     - 1
     - in
     - static
     - north
     - 1 bypasses the reset synchronizers so that scan controls every
       register's reset. Held at 0 in the functional mode.
   * - ``scan_en``
     - 1
     - in
     - static in func
     - north
     - Scan shift enable. It also opens every clock gate. Held at 0 in the
       functional mode.
   * - ``scan_in``
     - 16
     - in
     - ``clk`` (chains 0 to 14), ``pclk`` (chain 15)
     - north
     - Scan chain inputs.
   * - ``scan_out``
     - 16
     - out
     - as ``scan_in``
     - north
     - Scan chain outputs. The chains are stitched in the layout, so the RTL
       drives these ports to 0.

Bit-plane input
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 12 7 53

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``bp_data``
     - 128
     - in
     - ``clk``
     - west
     - One bit-plane of 128 stream positions.
   * - ``bp_valid``
     - 1
     - in
     - ``clk``
     - west
     - A beat is offered.
   * - ``bp_ready``
     - 1
     - out
     - ``clk``
     - west
     - The block accepts a beat.
   * - ``bp_first``
     - 1
     - in
     - ``clk``
     - west
     - First beat of a section.
   * - ``bp_block``
     - 8
     - in
     - ``clk``
     - west
     - Block index of the section, read with ``bp_first``.

Decision output
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 12 7 53

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``dec_data``
     - 256
     - out
     - ``clk``
     - east
     - Decision and reliability of offset k of every lane. Bits 255 to 7L
       are 0.
   * - ``dec_valid``
     - 1
     - out
     - ``clk``
     - east
     - A beat is offered.
   * - ``dec_ready``
     - 1
     - in
     - ``clk``
     - east
     - The decoder accepts a beat.
   * - ``dec_first``
     - 1
     - out
     - ``clk``
     - east
     - First beat of a section (offset 0).
   * - ``dec_last``
     - 1
     - out
     - ``clk``
     - east
     - Last beat of a section (offset 255).
   * - ``dec_tag``
     - 8
     - out
     - ``clk``
     - east
     - Tag of the section, on every beat.

Corrected data
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 12 7 53

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``cd_data``
     - 128
     - in
     - ``clk``
     - east
     - Lower, middle or upper page bits of 128 stream positions.
   * - ``cd_valid``
     - 1
     - in
     - ``clk``
     - east
     - A beat is offered.
   * - ``cd_ready``
     - 1
     - out
     - ``clk``
     - east
     - The block accepts a beat.
   * - ``cd_first``
     - 1
     - in
     - ``clk``
     - east
     - First beat of a corrected section.
   * - ``cd_drop``
     - 1
     - in
     - ``clk``
     - east
     - With ``cd_first``, the decode failed and this single beat is the whole
       section.
   * - ``cd_tag``
     - 8
     - in
     - ``clk``
     - east
     - Tag of the section, read with ``cd_first``.

Pass-through bus
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 12 7 53

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``pt_in_data``
     - 256
     - in
     - ``clk``
     - west
     - Hard-read data.
   * - ``pt_in_valid``
     - 1
     - in
     - ``clk``
     - west
     - Hard-read valid.
   * - ``pt_in_tag``
     - 15
     - in
     - ``clk``
     - west
     - Hard-read tag.
   * - ``pt_out_data``
     - 256
     - out
     - ``clk``
     - east
     - ``pt_in_data`` two cycles later, unchanged.
   * - ``pt_out_valid``
     - 1
     - out
     - ``clk``
     - east
     - ``pt_in_valid`` two cycles later.
   * - ``pt_out_tag``
     - 15
     - out
     - ``clk``
     - east
     - ``pt_in_tag`` two cycles later.

The bus has no handshake and does not interact with the rest of the block.
Bit i of each field enters on the west edge and leaves on the east edge at
the same y.

APB
~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 12 7 53

   * - Name
     - Width
     - Direction
     - Clock
     - Edge
     - Meaning
   * - ``apb_sel``
     - 1
     - in
     - ``pclk``
     - north
     - The block is selected.
   * - ``apb_enable``
     - 1
     - in
     - ``pclk``
     - north
     - Access phase.
   * - ``apb_write``
     - 1
     - in
     - ``pclk``
     - north
     - 1 for a write, 0 for a read.
   * - ``apb_addr``
     - 12
     - in
     - ``pclk``
     - north
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_wdata``
     - 32
     - in
     - ``pclk``
     - north
     - Write data.
   * - ``apb_rdata``
     - 32
     - out
     - ``pclk``
     - north
     - Read data, valid with ``apb_ready``, 0 otherwise.
   * - ``apb_ready``
     - 1
     - out
     - ``pclk``
     - north
     - The access phase ends in this cycle.
   * - ``apb_slverr``
     - 1
     - out
     - ``pclk``
     - north
     - The access failed, valid with ``apb_ready``, 0 otherwise.

Streaming interfaces
--------------------

The bit-plane input, the decision output and the corrected data use
valid/ready handshakes on ``clk``. A beat is transferred at a rising edge of
``clk`` at which valid and ready are both 1. The side that drives valid also
drives the payload and the framing bits, and only their values at a
transfer have any meaning. The block reads ``bp_data``, ``bp_first``,
``bp_block``, ``cd_data``, ``cd_first``, ``cd_drop`` and ``cd_tag`` only at a
transfer.

.. list-table::
   :header-rows: 1

   * - Interface
     - Beats per section
     - Framing
   * - bit-plane input
     - 10L (120)
     - ``bp_first`` and ``bp_block`` on the first beat, ignored on the others.
       A section has no end marker and ends after its 10L-th beat.
   * - decision output
     - 256
     - ``dec_first`` on the first beat, ``dec_last`` on the last,
       ``dec_tag`` on every beat.
   * - corrected data
     - 6L (72), or 1 with ``cd_drop``
     - ``cd_first`` and ``cd_tag`` on the first beat. A beat with
       ``cd_first`` and ``cd_drop`` both set is the whole section.

The bit order within each beat and the order of the beats within a section
are given in the specification, section Data format. Sections leave in the
order their first bit-plane beats were accepted. Corrected sections may
return in any order, since each is matched to its section by tag.

Tags count the sections output since the core reset was released. The first
section after the release has tag 0, the next tag 1, and the count wraps at
256.

In normal operation the block accepts bit-plane beats at up to 120 beats in
256 cycles, because the 120 beats of a section are written as 256 raw words
at one word per cycle. It outputs one decision beat per cycle while
``dec_ready`` is held high. A section's first output beat leaves at most 12
cycles after its first raw read. With the equalizer idle and ``dec_ready``
high, a section's first output beat leaves at most 30 cycles after its last
bit-plane beat is accepted (25 at L = 24).

``cd_ready`` follows the update pass, so it can stay low for long periods.
Only one update pass runs at a time, and the next ``cd_first`` beat is
accepted once the previous pass has consumed its last beat. If it is offered
22 cycles after the previous section's last corrected beat or earlier (11 at
L = 24), it is accepted at most 23 cycles after that beat (12 at L = 24).

``bp_ready`` is low after the last beat of a section until the block can
guarantee a slot for the next section's first beat. In the default mode that
is a free slot, or a slot that has waited long enough for its corrected data
to be given up (see `Slots and corrected data`_) while no slot holds a filled
section that the equalizer has not started. In the lossless mode it is a free
slot. Once the block can guarantee a slot, ``bp_ready`` rises within one
``clk`` cycle.

A ``bp_first`` on any beat but the first of a section is a protocol error with
an undefined outcome. Your testbench and your upstream logic must not
produce it.

APB protocol
------------

A transfer has a setup phase (``apb_sel`` = 1, ``apb_enable`` = 0) of one
``pclk`` cycle, then an access phase (``apb_sel`` = 1, ``apb_enable`` = 1)
that is held until ``apb_ready`` = 1. ``apb_addr``, ``apb_write`` and
``apb_wdata`` must be held from the setup phase to the end of the access
phase. ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are valid in the
access-phase cycle with ``apb_ready`` = 1 and are 0 in every other cycle.

Local registers (``CTRL``, ``STATUS``, ``CONFIG``, ``CTX_BLOCK``) answer in
the second access-phase cycle, with one wait state. A read of ``DROPPED`` or
``STALE``, or a read or write of ``CTX_DATA``, is a core access and is
answered when its handshake with the core returns. With no core reset that
takes six to nine wait states: six or seven with the context memory idle,
and up to two more while other requests hold the context arbiter.

An address that is not in the table below ends with ``apb_slverr`` = 1 and
read data 0, and has no effect. A write to a read-only register, ``DROPPED``
and ``STALE`` included, is ignored and ends after one wait state without an
error, also during a core reset.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 7 9 53

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0
     - RW
     - 0
     - ``LOSSLESS``. 1 selects the lossless mode, in which the input waits for
       a free slot and no update is given up.
   * -
     -
     - 1
     - RW
     - 0
     - ``FREEZE`` (from release 1.3). 1 stops the adaptation: an update pass
       that takes ``FREEZE`` = 1 writes nothing back. Bits 31:2 read 0.
   * - 0x004
     - ``STATUS``
     - 0
     - RO
     - derived
     - ``CORE_READY``. 1 when the core is out of reset, has received the
       current ``CTRL``, and no newer ``CTRL`` write is still in flight.
       Synchronized into ``pclk``. It reads 1 within 12 ``pclk`` cycles
       after a ``CTRL`` write ends, and within 16 ``pclk`` cycles after the
       pin of the later reset rises, unless another ``CTRL`` write or reset
       comes in between.
   * -
     -
     - 1
     - RO
     - 0
     - ``UPDATES_PENDING`` (from release 1.3). 1 while an update pass that
       took ``FREEZE`` = 0 has not yet written back. Synchronized into
       ``pclk``, so it follows the core at most three ``pclk`` cycles late.
       Bits 31:2 read 0.
   * - 0x008
     - ``CONFIG``
     - 7:0, 11:8
     - RO
     - fixed
     - ``LANES`` in bits 7:0 and the number of slots (4) in bits 11:8. At
       L = 12 the register reads 0x40C (0x418 at L = 24).
   * - 0x010
     - ``DROPPED``
     - 15:0
     - RO, core
     - 0
     - Updates given up since the core reset, saturating at 0xFFFF.
   * - 0x014
     - ``STALE``
     - 15:0
     - RO, core
     - 0
     - Corrected sections discarded since the core reset because their tag
       matched no waiting slot, or their slot went to a first bit-plane beat
       (see `Slots and corrected data`_), saturating at 0xFFFF. A section is
       counted two cycles after its ``cd_first`` beat is accepted.
   * - 0x020
     - ``CTX_BLOCK``
     - 7:0
     - RW
     - 0
     - Block index used by ``CTX_DATA``.
   * - 0x040 + 4i
     - ``CTX_DATA[i]``, i = 0 to 15
     - 31:0
     - RW, core
     - none
     - Word i (context bits 32i+31 to 32i) of block ``CTX_BLOCK``.

``DROPPED`` and ``STALE`` are cleared by ``rst_n`` only. The context memory is
not initialized, so you must write all sixteen words of a block's context
before the first section of that block.

Side effects
~~~~~~~~~~~~

A write to ``CTRL`` starts a transfer of the new value to the core over its
own request and acknowledge handshake with held data, and ``CORE_READY``
reads 0 until the value has arrived. Both bits travel together. The APB
transfer itself ends after one wait state and does not wait for the core.
The same transfer is started again whenever either reset ends.

A read of ``DROPPED`` or ``STALE``, or a read or write of ``CTX_DATA``, travels
to the core over a four-phase request and acknowledge handshake with held
address, data and direction. A ``CTX_DATA`` write is one whole
read-modify-write of the block's 512-bit context, granted by the context
arbiter. A ``CTX_DATA`` read returns the word as it stands at one point
within the transfer.

If the core is in reset when a core register access starts, or enters reset
before the access completes, the access ends with ``apb_slverr`` = 1 and read
data 0, and a write is not applied. This holds for a core reset of any legal
length, because the APB side learns of every core reset through a handshake
of its own. After its reset the core does not call itself ready again until
the APB side has seen it in reset and acknowledged that, and until then it
serves no request, so a request left over from before the reset is never
served.

The exception is a core reset that comes after the core has carried out the
access, which the core does within the last five ``pclk`` cycles before
``apb_ready`` rises. The access then ends with ``apb_slverr``, or, if the
reset begins within the last four ``pclk`` cycles before ``apb_ready`` rises,
the reset may be missed and the access completes normally with the value read
before the reset. A write has been applied in both cases.

Shared resources and ordering
-----------------------------

Context memory
~~~~~~~~~~~~~~

Three kinds of request use the context memory: the context read for a
section, made when its first bit-plane beat is accepted, the write-back of an
update, and an APB ``CTX_DATA`` access. One arbiter grants them, in this
order of priority when they wait together: a section context read, an update
write-back, an APB access. Every write is a whole read-modify-write, and no
other access to the same context starts between its read and its write, so
two writes to one block both land, in grant order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Section context read and an update write-back of the same block
     - The section sees every update whose last corrected beat was accepted
       in an earlier cycle than the section's first bit-plane beat. If such an
       update has not been written back yet, the read waits for its
       write-back. The section does not see an update whose last corrected
       beat was accepted in the same cycle or later. A frozen update writes
       nothing, so the read waits for its write-back operation and then reads
       the context unchanged.
   * - Two update write-backs of the same block
     - Both land. Each adds its own sums to the context as it stands when its
       write-back is granted, and each uses the ``step_c`` and ``step_m`` read
       at that time.
   * - Section context read and an APB ``CTX_DATA`` write of the same block
     - A section whose first beat is accepted after the APB transfer
       completes sees the write. A section whose first beat was accepted
       before the transfer started does not. For a first beat accepted during
       the transfer, the order is free.
   * - Update write-back and an APB ``CTX_DATA`` write of the same block
     - An APB write that completes before the update's last corrected beat
       is accepted is applied first. Otherwise the order is free, and the
       result is the one of the two serial orders that was granted (the
       write-back moves the coefficients and means of the word from the APB
       value, or the APB value replaces the updated word). Neither write is
       lost in part.
   * - APB ``CTX_DATA`` read and either of the above
     - The read returns the word as it stands at one point within the APB
       transfer, so it shows a write-back or APB write that falls within the
       transfer either entirely or not at all.
   * - Update pass and a ``CTRL`` write that changes ``FREEZE``
     - The pass keeps the value it took when its ``cd_first`` beat was
       accepted (see `Stopping the adaptation`_). A change during the pass
       has no effect on it.
   * - ``FREEZE`` = 1 and an APB ``CTX_DATA`` write of the same block
     - The APB write lands as usual. A frozen pass of the block writes
       nothing, so it cannot overwrite the APB value. A pass that took
       ``FREEZE`` = 0 writes back as in the row above.

A section keeps the context copy read for it until its slot is freed. The
equalizer and the update pass of that section both use the copy, so a later
write to the block changes neither.

Slots and corrected data
~~~~~~~~~~~~~~~~~~~~~~~~

A slot waits for its corrected data from the cycle after its section's last
output beat is accepted (``dec_valid``, ``dec_ready`` and ``dec_last`` high).
A section takes a slot when its first bit-plane beat is accepted. A free slot
is taken if there is one. In the default mode, when no slot is free, a first
beat accepted 218 or more cycles after a slot's last output beat may give up
that slot: the slot gives up its update and is reallocated, and ``DROPPED``
increments. It is the oldest such slot unless the table below says
otherwise, and ``bp_ready`` admits the first beat only as `Streaming
interfaces`_ describes. Any other waiting slot, and a slot that has been
claimed by its corrected data, is never given up. In the lossless mode no slot is given up and ``bp_ready``
stays low until a slot is free.

A decoder that keeps within the turnaround bound of the specification
(section Decoder turnaround bound) therefore never has an update given up,
whatever the pattern of ``dec_ready``. Beyond the bound the default mode may
give up updates, and it does so to keep the input at its full rate.

A ``cd_first`` beat whose tag matches a waiting slot claims that slot. One
accepted in the same cycle as its section's last output beat, or later, finds
the slot waiting, and one accepted earlier is stale. The table gives the
outcome when a ``cd_first`` beat and a first bit-plane beat want the same
slot, which can happen only in the default mode when no slot is free and a
waiting slot can be given up.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``cd_first`` accepted
     - Outcome
   * - Two or more cycles before the first bit-plane beat
     - The corrected section claims the slot. ``bp_ready`` is computed with
       the claim counted, so the first beat waits if no other slot can be
       taken.
   * - One cycle before, or in the same cycle as, the first bit-plane beat
     - The first beat takes the slot. The slot gives up its update
       (``DROPPED`` increments) and the corrected section is discarded as
       stale (``STALE`` increments). If another waiting slot can be given up,
       the first beat gives that slot up instead, and the claim stands.
   * - ``cd_drop`` two or more cycles before the first bit-plane beat
     - The drop frees its slot first, and the first beat takes that free
       slot. Neither counter changes.
   * - ``cd_drop`` one cycle before, or in the same cycle as, the first
       bit-plane beat
     - The first beat takes the dropped section's slot, and the drop counts
       as a contested ``cd_first`` beat: ``DROPPED`` and ``STALE`` each
       increment. Every other waiting slot keeps its section.

Corrected data whose tag matches no slot in the wait state is stale. This
includes a tag whose slot has been given up, a tag from before a core reset,
and a second return of a tag that was already claimed. A stale section is
accepted in full (6L beats, or the single ``cd_drop`` beat) and discarded,
and ``STALE`` increments once for it. A ``cd_drop`` section whose tag
matches a waiting slot frees that slot with no update.

Stopping the adaptation
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, ``CTRL.FREEZE`` stops the adaptation without stopping the
equalizer. An update pass takes the core's copy of ``FREEZE`` when its
``cd_first`` beat is accepted and keeps it. A pass that takes 1 accepts its
corrected beats at the usual pace, requests its write-back and frees its
slot exactly as an unfrozen pass does, but the context macros are not
written, so the block's context is left as it was. Equalization,
``cd_ready``, ``bp_ready``, ``DROPPED``, ``STALE`` and the order in which the
context arbiter grants requests are the same with either value.

At the ports, a pass takes the value of one of these writes: the last
``CTRL`` write for which ``STATUS.CORE_READY`` read 1 before the pass's
``cd_first`` beat was accepted, or a later ``CTRL`` write that started before
that beat. An APB reset counts as a write of 0 that starts when ``presetn``
falls. A pass whose ``cd_first`` beat is accepted while no such write is in
flight takes the current ``CTRL.FREEZE``.

To write a block's context with no update landing on it:

#. Write ``CTRL`` with ``FREEZE`` = 1, and poll ``STATUS`` until
   ``CORE_READY`` = 1.
#. Poll ``STATUS`` in further reads until ``UPDATES_PENDING`` = 0. Passes
   that took 0 before the write have then written back, and no pass can take
   0 while ``FREEZE`` stays 1. Use a read after the one that showed
   ``CORE_READY``, because the two flags cross the clock domains separately.
#. Write the ``CTX_DATA`` words.

Sections of the block whose first bit-plane beat was accepted before your
last ``CTX_DATA`` write still hold the old context. Their corrected data
produces sums against that old context, and a pass of such a section that
takes ``FREEZE`` = 0 adds those sums to your new values. Keep ``FREEZE`` = 1
until the decoder has returned or dropped every such section if you do not
want that.

An APB reset clears ``FREEZE``, and the core takes the 0 when the resent
``CTRL`` arrives, even if you write ``FREEZE`` = 1 again at once. Start the
procedure again after every APB reset before you rely on the freeze. A core
reset alone keeps ``CTRL.FREEZE``, and the core receives it again before
``cd_ready`` rises.

Mode change
~~~~~~~~~~~

The core uses its own copy of ``CTRL.LOSSLESS``, which changes when a new
value arrives over the ``CTRL`` handshake. Slots already allocated keep their
sections, and updates already given up stay given up. From the change on, a
waiting slot can be given up at the next allocation, under the rule of `Slots
and corrected data`_, if the new mode is the default one, and cannot if it is
the lossless one. When
``STATUS.CORE_READY`` reads 1 after a ``CTRL`` write, the core has the new
value.

Resets
------

Each reset asserts asynchronously into its synchronizer and reaches the logic
of its domain as a synchronous signal. The logic is in reset at every rising
edge of the domain's clock from the third after the pin falls to the fourth
after it rises, both included. The first cycle out of reset ends at the fifth
rising edge. The domain's handshake outputs are 0 from the first of these
edges, so no transfer is accepted while the logic behind the port is in
reset. A transfer accepted before that edge is lost with the rest
of the domain's state.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Lost
     - Kept
   * - ``rst_n`` alone
     - Every slot and section in flight (the output stops mid-section without
       ``dec_last``), pending updates, ``DROPPED``, ``STALE``, the tag count,
       the core copy of ``CTRL`` (both bits)
     - The context memory, the APB registers
   * - ``presetn`` alone
     - ``CTRL`` (returns to 0, ``FREEZE`` too), ``CTX_BLOCK``, an APB transfer
       in progress
     - Everything in the core domain, which keeps streaming with the
       ``LOSSLESS`` and ``FREEZE`` values it has until the new ``CTRL`` value
       arrives
   * - Both
     - All of the above
     - The context memory

Transfers in flight
~~~~~~~~~~~~~~~~~~~

During a core reset ``bp_ready``, ``cd_ready`` and ``dec_valid`` are 0. A
section whose beats were partly accepted or partly output is lost. A core
access that is in progress or starts during the core reset ends with
``apb_slverr`` as `Side effects`_ describes, while the local registers answer
as usual.
The decoder must be reset together with ``rst_n``, because the tag count
restarts at 0 and a section held across the reset would return with a tag
that a new section may carry.

During an APB reset ``apb_ready`` is 0, so the transfer in progress does not
complete and must be started again after the reset. The core keeps its
sections, counters and mode.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, ``bp_ready`` and ``cd_ready`` stay 0 until the core has
received ``CTRL`` from the APB domain, and ``dec_valid`` stays 0 until a
section has been equalized. A beat offered in the first cycle after the core
reset is therefore held until ``bp_ready`` or ``cd_ready`` rises. The APB
domain sends ``CTRL``, so these inputs stay closed for as long as
``presetn`` is held. The first section output after the reset has tag 0.

After an APB reset, a transfer whose setup phase is in the first ``pclk``
cycle out of reset is served as usual. ``CTRL`` and ``CTX_BLOCK`` read 0 and
``CORE_READY`` reads 0 until the resent ``CTRL`` has reached the core.

Wait for ``STATUS.CORE_READY`` = 1 before you access a core register after
either reset.
