Halyard-ALF interface
=====================

Halyard-ALF is integrated as one flat macro, ``halyard_alf``. This page gives
everything that is seen at its ports and registers: the beat formats, the
register map, what happens when two requests meet on one word or resource,
and what each reset does. The statistics themselves are defined in the
specification, section "Statistics".

This page describes release 2.0, whose ports find one frame again after a
reset of ``clk`` alone for frames of any length. Release 1.4 made the same
change in metal on release 1.3's layout, and its function is that of
release 2.0 at every port and register. Its port start kept an error register, held at 0,
which release 2.0 no longer has. Where release 1.3 behaves differently, the
text says so, in "Frames", "Starting the ports", "Registers" and "Resets".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - South
     - Datapath clock, 748 ps (842 ps in the slower grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - South
     - Reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - South
     - Register port clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - South
     - Reset of the register port, active low
   * - ``band_valid``
     - in
     - 1
     - ``clk``
     - North
     - Band beat offered
   * - ``band_ready``
     - out
     - 1
     - ``clk``
     - North
     - Band beat accepted on this edge if ``band_valid`` is high
   * - ``band_data``
     - in
     - 128
     - ``clk``
     - North
     - Band beat, see "Band beat"
   * - ``core_valid``
     - in
     - 1
     - ``clk``
     - West
     - Core sum beat offered
   * - ``core_ready``
     - out
     - 1
     - ``clk``
     - West
     - Core sum beat accepted
   * - ``core_data``
     - in
     - 64
     - ``clk``
     - West
     - Core sum beat, see "Core sum beat"
   * - ``sol_valid``
     - out
     - 1
     - ``clk``
     - East
     - Solver beat offered
   * - ``sol_ready``
     - in
     - 1
     - ``clk``
     - East
     - Solver beat taken on this edge if ``sol_valid`` is high
   * - ``sol_data``
     - out
     - 256
     - ``clk``
     - East
     - Solver beat, see "Solver beat"
   * - ``csr_req``
     - in
     - 1
     - ``cfg_clk``
     - South
     - Register request, four-phase
   * - ``csr_ack``
     - out
     - 1
     - ``cfg_clk``
     - South
     - Register acknowledge, four-phase
   * - ``csr_write``
     - in
     - 1
     - ``cfg_clk``
     - South
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 8
     - ``cfg_clk``
     - South
     - Register index
   * - ``csr_wdata``
     - in
     - 32
     - ``cfg_clk``
     - South
     - Write data
   * - ``csr_rdata``
     - out
     - 32
     - ``cfg_clk``
     - South
     - Read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - South
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - South
     - Test mode, holds the synchronized resets off, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - South
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - South
     - Scan chain outputs, driven low in the RTL and connected by scan insertion

All ``clk`` ports are sampled and driven on the rising edge. ``band_ready``,
``core_ready`` and ``sol_valid`` are ANDed with the ``rst_n`` pin, so they
fall within the cycle in which ``rst_n`` falls. ``csr_ack`` is ANDed with
both reset pins in the same way.

Data ports
----------

Both input ports and the solver port transfer a beat on a rising edge of
``clk`` at which valid and ready are both high. A source must hold a beat and
its valid until it is taken. ``band_ready`` and ``core_ready`` come from
registers, so a beat can be taken on the edge after ready rises. The solver
port takes ``sol_ready`` straight into its output register, so ``sol_ready``
may change in any cycle and a new word is offered on the edge after a word is
taken.

Band beat
~~~~~~~~~

A seam band is sent in segments of 256 beats. Beat ``n`` of a segment holds
the six samples at across position ``n / 8`` (0 to 31) and along positions
``6 (n mod 8)`` to ``6 (n mod 8) + 5`` (0 to 47). Sample ``i`` of a beat is
along position ``6 (n mod 8) + i``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 59:0
     - ``REC``
     - Six reconstructed samples, sample ``i`` in bits ``10 i + 9`` to ``10 i``
   * - 119:60
     - ``ORG``
     - Six original samples, sample ``i`` in bits ``60 + 10 i + 9`` to ``60 + 10 i``
   * - 120
     - ``SEG_FIRST``
     - First beat of a segment
   * - 123:121
     - ``SEAM``
     - Seam index, 0 to 5
   * - 124
     - ``SEAM_FIRST``
     - First segment of its seam in this frame
   * - 125
     - ``FRAME_LAST``
     - Last segment of the frame
   * - 127:126
     - ``FRAME_TAG``
     - Frame number modulo 4

Bits 127:121 are read only on a beat with ``SEG_FIRST`` set, and are ignored
on the other 255 beats. Segment ``k`` of a seam is the ``k``-th segment since
the seam's last segment with ``SEAM_FIRST`` set, counting that one as 0. Its
along position ``l`` lies at seam coordinate ``40 k - 4 + l``, so consecutive
segments overlap by eight rows, and its across position ``a`` lies at
``P - 16 + a``, where ``P`` is the seam's position. The seam router pads
samples outside the picture by repeating the nearest picture sample.

Core sum beat
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``SUM``
     - Value added to the accumulator, two's complement
   * - 54:48
     - ``INDEX``
     - Accumulator index, 0 to 91
   * - 59:55
     - ``CLASS``
     - Class, 0 to 24
   * - 60
     - ``FRAME_LAST``
     - Last core beat of the frame
   * - 62:61
     - ``FRAME_TAG``
     - Frame number modulo 4
   * - 63
     - reserved
     - Ignored

The cores send, for each class and accumulator, the sum over every 4x4 block
of their tiles that does not lie within 12 samples of a seam. A block whose
top-left sample is ``(x0, y0)`` is left out when ``P - 12 <= x0 < P + 12`` for
an enabled vertical seam at ``P``, or ``P - 12 <= y0 < P + 12`` for an enabled
horizontal seam at ``P``. Halyard-ALF adds exactly those blocks, so every
block of the picture is counted once. Each frame has at least one core beat,
and its last beat has ``FRAME_LAST`` set.

Solver beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 239:0
     - ``SUMS``
     - Accumulators ``5 w`` to ``5 w + 4``, accumulator ``5 w + i`` in bits ``48 i + 47`` to ``48 i``
   * - 244:240
     - ``CLASS``
     - Class ``c``
   * - 249:245
     - ``WORD``
     - Word index ``w``, 0 to 18
   * - 250
     - ``FRAME_LAST``
     - Set on the frame's last beat (class 24, word 18)
   * - 252:251
     - ``FRAME_TAG``
     - ``FRAME_TAG`` of the frame's band segments
   * - 255:253
     - reserved
     - 0

Word 18 carries accumulators 90 and 91 in slots 0 and 1, and zeros in slots 2
to 4. A frame drains as 475 beats, class 0 to 24 and within each class word 0
to 18. With ``sol_ready`` high, a beat is offered in every cycle but the one
after word 18 of each class from 0 to 23, so the 475 beats take 499 cycles.

Malformed beats
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What the block does
     - Error bit
   * - Band beat with ``SEG_FIRST`` set while a segment is part-way in
     - The partial segment is discarded and counts for nothing, its ``SEAM_FIRST`` and ``FRAME_LAST`` included, and the beat starts a new segment
     - ``BAND_FRAMING``
   * - Band beat without ``SEG_FIRST`` where a segment must start
     - The beat is taken and discarded
     - ``BAND_FRAMING``
   * - Segment whose ``SEAM`` is above 5 or names a disabled seam
     - The segment is taken, its blocks add nothing, and its ``FRAME_LAST`` counts
     - ``BAND_SEAM``
   * - Core beat with ``INDEX`` above 91 or ``CLASS`` above 24
     - The sum is discarded, and its ``FRAME_LAST`` counts
     - ``CORE_INDEX``
   * - Band and core ``FRAME_TAG`` differ at a frame end
     - The frame drains as usual
     - ``TAG_MISMATCH``

Frames
------

A frame ends when the blocks of the segment flagged ``FRAME_LAST`` have all
been added and the core beat flagged ``FRAME_LAST`` has been added. The block
then drains the 475 words to the solver port and clears each word behind its
read. The drain's first beat is offered by the 15,379th rising edge of
``clk`` after the latest of the edges that take the last beat of the
``FRAME_LAST`` segment, the ``FRAME_LAST`` core beat and, where words of the
previous drain still wait for the solver then, that drain's last beat. This
holds for every frame end. It is two segments' time of the array (7,680
cycles each, specification, section "Throughput"), as the array may still
work on the segment before the last, and 19 edges. Where the array has long
finished the band segments, the first beat is offered at the 11th edge after
the one that takes the ``FRAME_LAST`` core beat, or at the 8th if its sum is
discarded as malformed, when no earlier core sum still waits. The drain ends
when its last word enters the solver port's buffer, so up to four words can
still wait for the solver then. With ``sol_ready`` high, the last beat is
offered at the second edge after.

Each input port is held from its own end-of-frame marker until the drain
ends: after the core port's ``FRAME_LAST`` beat ``core_ready`` stays low, and
no block of a segment after the band's ``FRAME_LAST`` segment starts. The
band port may meanwhile fill the free half of the input buffer, so it can
take up to one segment of the next frame and two beats more, not counting
beats discarded as malformed. The two beats wait in its skid buffer. It never
takes the end of the next frame, though. While a frame whose band end marker
has been taken waits for its drain, the band port stops in the next frame's
last segment after at most three of its beats, and takes the rest once the
drain ends. Only a next frame of one segment meets this stop, since the input
buffer holds back the second segment of a longer frame until the drain ends
anyway. Such a frame then completes up to 253 cycles later than with release
1.3, which took its segment whole and two beats of the frame after it. A
segment's seam, and whether it is enabled, are judged by the geometry of the
frame that the segment belongs to, when its blocks start. When the drain
ends, the pending geometry is loaded into the active set, ``FRAME_COUNT`` is
incremented, and both ports resume.

Starting the ports
~~~~~~~~~~~~~~~~~~

After ``rst_n`` both input ports are stopped: ``band_ready`` and
``core_ready`` stay low until the host writes ``CONTROL.START``. The block
knows nothing then of where either source stands in its stream, so a started
port first seeks a frame boundary that it can prove, and the two ports then
agree on a frame by its tag. The host's sequence after every ``rst_n`` is:

#. Write 1 to ``ERRORS.RESET``, which ``rst_n`` sets.
#. Write the geometry and ``CONTROL.APPLY``.
#. Write ``CONTROL.START`` alone (the start write). At bring-up, when
   neither source has sent a beat since ``rst_n``, set ``CONTROL.NO_SEEK``
   in the same write.
#. Read ``STATUS``. If ``STARTED`` is 0, a reset came after step 1: start
   again at step 1.

The first frame drained after the start write uses the geometry written in
step 2, whichever frame the ports find, so where the geometry changes from
frame to frame, keep one geometry from a reset of ``clk`` alone until that
drain.

A start write is ignored while ``ERRORS.RESET`` is 1, and once the ports are
started, so a start write that a reset catches, and that completes after the
reset on a cleared register file, starts nothing. Each port then works in
one of four states, which ``STATUS`` shows:

.. list-table::
   :header-rows: 1

   * - State
     - Ready
     - What the port does
   * - Stopped
     - Low
     - Takes nothing. Every port is stopped after ``rst_n``.
   * - Seeking
     - High
     - Takes and discards beats up to and including the next frame end
       marker, then waits without taking the beat after it.
   * - Waiting
     - Low
     - Stands at the first beat of a frame, which its source offers and
       holds, and reads that beat's ``FRAME_TAG`` without taking it.
   * - Running
     - As in "Data ports"
     - Normal work, from the beat at which it began.

The band port's frame end marker is the 256th beat of a segment whose first
beat had ``FRAME_LAST`` set. While seeking it counts the beats of each
segment from the segment's ``SEG_FIRST`` beat, a ``SEG_FIRST`` beat restarts
the count, and the beats before the first ``SEG_FIRST`` beat are discarded
uncounted. The core port's frame end marker is a beat with ``FRAME_LAST``
set. A ``SEG_FIRST`` beat or a tag alone is never taken for the start of a
frame, so a port always seeks through the frame that its source is sending,
and through one more frame if its source stood exactly at a frame's first
beat. The band port recognizes a frame end only in a segment whose
``SEG_FIRST`` beat it took while seeking, so if its source was part-way
through a frame's last segment, the port seeks through the following frame
too. Seeking sets no error bit, and discarded beats add nothing, set no
``BUSY`` and are counted nowhere but in ``DROPPED``.

When both ports are waiting and both sources offer a beat, the two tags
decide:

.. list-table::
   :header-rows: 1

   * - Tags
     - Outcome
   * - Equal
     - Both ports run, from the beats offered.
   * - Band tag one behind the core tag (modulo 4)
     - The band port seeks again, through one more frame. The core port waits.
   * - Core tag one behind the band tag (modulo 4)
     - The core port seeks again, through one more frame. The band port waits.
   * - Two apart
     - The core port seeks again, through one more frame. The band port
       waits. No error bit is set.

The comparison is made at the edge after the later of the two beats is first
offered to its waiting port. A port that runs or seeks again raises its ready
at the next edge, so ready is first sampled high at the third edge after that
offer.

With both sources going on in order after one reset, the band port waits at
most two frames ahead of the core port and at most one frame behind it, so
each tag difference names one case. The band port is ahead when the reset
finds its source inside a frame's last segment, at a frame's first beat, or
run ahead into the next frame (see "Frames"), and behind when the core source
stood at a frame's first beat, held for a drain. In release 1.3 tags two
apart set ``ERRORS.TAG_MISMATCH`` and sent both ports seeking again, and a
band port three frames ahead read as one behind.

A seeking port stays ready, so that the two ports never wait on each other
while either discards. A waiting port waits for the other port to reach a
frame start, which can stall its source until the other source has sent the
rest of its frame. The band beat that a waiting port reads is taken as a
segment's first beat once the port runs; if it has no ``SEG_FIRST``, it is
taken and discarded as in "Malformed beats".

With ``NO_SEEK`` both ports run from the first beat that each source sends,
and the tags are checked at the first drain as at every drain. ``DROPPED``
gives the larger of two counts since ``rst_n``: the frame end markers that
the band port recognized while seeking, and those that the core port
recognized while seeking. The frame in progress at the reset is lost too,
and is counted only where a port recognized its end marker after the reset.
A frame whose drain a reset cut short is never counted.

After the first frame, the tags advance by one per drain in both streams,
and each drain compares them again. A drain whose band and core tags differ
sets ``TAG_MISMATCH``.
A ``cfg_rst_n`` alone neither stops nor restarts the ports.

Solver port at a reset
~~~~~~~~~~~~~~~~~~~~~~

``sol_valid`` falls as soon as ``rst_n`` falls, and a word offered then is
withdrawn without a transfer, so a drain in progress ends without its
``FRAME_LAST`` beat. The solver must count a frame only once its
``FRAME_LAST`` beat is taken. A beat of class 0, word 0 that arrives before
it voids the frame in progress, whose words the solver then discards.

Register port
-------------

The register port runs on ``cfg_clk`` with a four-phase handshake. The host
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable,
and holds them until ``csr_ack`` is high. ``csr_rdata`` is valid while
``csr_ack`` is high. The host then lowers ``csr_req``, and ``csr_ack`` falls
after it. A new request may be raised once ``csr_ack`` is low. The registers
live in the ``clk`` domain, so an access takes about four ``clk`` and four
``cfg_clk`` cycles. ``csr_ack`` is not raised while the ``clk`` domain is in
reset or clearing its accumulators: the access then waits and completes
afterwards. An access is performed at one rising edge of ``clk``, where a
write takes effect and a read takes its value, and ``csr_ack`` rises at the
third rising edge of ``cfg_clk`` after it, the two edges at least 0.1 ns
apart.

Registers
~~~~~~~~~

``csr_addr`` is a register index. An index not listed reads 0 and ignores
writes. Bits outside the listed fields read 0 and ignore writes, and
``CONTROL`` reads 0. Every register resets to 0 on ``rst_n``, except
``ERRORS.RESET``, which is set.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x414C4631
   * - 0x01
     - ``CONTROL``
     - WO
     - bit 0 ``APPLY``: load the pending geometry into the active set if the block is idle. bit 1 ``START``: start both input ports (the start write). bit 2 ``NO_SEEK``: with ``START``, the ports run from the first beat without seeking
   * - 0x02
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``, bit 1 ``DRAINING``, bit 2 ``CLEARING``, bit 3 ``BAND_DONE``, bit 4 ``CORE_DONE``, bit 5 ``STARTED``, bit 6 ``BAND_SEEKING``, bit 7 ``CORE_SEEKING``
   * - 0x03
     - ``ERRORS``
     - RW1C
     - bit 0 ``BAND_FRAMING``, bit 1 ``BAND_SEAM``, bit 2 ``CORE_INDEX``, bit 3 ``TAG_MISMATCH``, bit 4 ``RESET``
   * - 0x04
     - ``FRAME_COUNT``
     - RO
     - Frames drained since reset, modulo 2^32
   * - 0x05
     - ``DROPPED``
     - RO
     - bits 15:0: frames discarded by the ports since reset, modulo 2^16
   * - 0x08
     - ``PICTURE``
     - RW
     - bits 12:0 width, bits 28:16 height, in luma samples
   * - 0x09
     - ``CTU``
     - RW
     - bits 1:0 CTU size: 0 for 32, 1 for 64, 2 and 3 for 128
   * - 0x10 + s
     - ``SEAM0`` to ``SEAM5``
     - RW
     - bits 12:0 position ``P``, bit 16 orientation (0 vertical, 1 horizontal), bit 31 enable

``BUSY`` is set from the first band or core beat of a frame until its drain
ends, and while clearing. A beat discarded as malformed counts as a frame's
first beat, except one taken at an edge before the one at which the drain of
the frame before ends.
``BAND_DONE`` and ``CORE_DONE`` show that the frame's end marker has been
taken on that port. ``STARTED`` is set by a start write that was acted on.
``BAND_SEEKING`` and ``CORE_SEEKING`` are set while that port is seeking or
waiting (see "Starting the ports"). ``ERRORS`` bits 0 to 3 are set by the
cases in "Malformed beats", ``RESET`` by ``rst_n``. They stay set and are
cleared by writing 1. A write that clears a bit in the same cycle as a new
error leaves it set.

The table gives the rising edge of ``clk`` at which each bit changes, counted
from the edge of the event named. A read performed at the edge at which a bit
changes returns its old value.

.. list-table::
   :header-rows: 1

   * - Field
     - When it changes
   * - ``BUSY``
     - Set at the edge after the one that takes the frame's first band or core beat. Cleared at the edge after the drain ends, unless the band port then holds beats of the next frame.
   * - ``DRAINING``
     - Set when the drain starts, four edges before its first beat is offered unless words of the previous drain still wait. Cleared at the edge at which the drain ends (see "Frames").
   * - ``CLEARING``
     - Set from ``rst_n`` until the clearing ends (see "Resets"). No access is performed meanwhile, so a read returns 0.
   * - ``BAND_DONE``
     - Set at the second edge after the one that takes the last beat of the ``FRAME_LAST`` segment. Cleared at the edge after the drain ends.
   * - ``CORE_DONE``
     - Set at the edge that takes the ``FRAME_LAST`` core beat. Cleared at the edge after the drain ends.
   * - ``STARTED``
     - Set at the edge at which the start write is performed.
   * - ``BAND_SEEKING``, ``CORE_SEEKING``
     - Set at the edge at which a start write without ``NO_SEEK`` is performed. Cleared together at the edge at which a comparison finds the tags equal (see "Starting the ports").
   * - ``FRAME_COUNT``
     - Incremented at the edge after the drain ends, which with ``sol_ready`` high is the edge before the one at which the drain's last beat is offered.
   * - ``BAND_FRAMING``
     - Set at the second edge after the one that takes the beat, or later where the beat waits in the skid buffer. A beat that waits there during a frame's hold sets it when the framing takes it, after the drain ends.
   * - ``BAND_SEAM``
     - Set at the second edge after the segment's blocks start, at the earliest the fifth edge after the one that takes its last beat.
   * - ``CORE_INDEX``
     - Set at the second edge after the one that takes the beat, or later where the beat waits behind earlier core sums.
   * - ``TAG_MISMATCH``
     - Set at the edge after ``DRAINING`` is set.
   * - ``RESET``
     - Set while ``rst_n`` holds the ``clk`` domain in reset.

Only the tag comparison at the start of a drain sets ``TAG_MISMATCH``. In
release 1.3 the port start's comparison of "Starting the ports" set it too,
for tags two apart. Release 1.4 held that source at 0, and release 2.0 has
none.

A write with ``START`` set is a start write and does nothing else: its
``APPLY`` is ignored. It is acted on only if ``ERRORS.RESET`` is 0 and the
ports are stopped, both judged in the ``clk`` cycle of the write.

``PICTURE``, ``CTU`` and ``SEAM0`` to ``SEAM5`` are the pending geometry, and
a read returns the pending value. The block works from an active copy, which
is loaded from the pending set when a drain ends, and when ``APPLY`` is
written while the block is idle. A write of ``APPLY`` is ignored while
``BUSY`` is 1, and also if the first beat of a frame was taken at the edge
before the one at which the write is performed, which ``BUSY`` does not show
yet (see "Where requests meet"). So the host writes the next frame's geometry
at any time during a frame, and every block of a frame uses one complete set.
Before the start write after ``rst_n`` the host writes the geometry and then
``APPLY``.

An enabled seam's position must be a multiple of 4, at least 16, and at most
the picture dimension across the seam less 16. A disabled seam's position and
orientation are ignored. Enabled seams of one orientation must lie at least
24 samples apart, or blocks between them are counted twice. The picture width
and height are multiples of 4, at least 32.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A block flush and a core sum on one accumulator word
     - Both are added. The flush is served first when both wait for a lane, and a request waits while its word is in flight in its lane. The order of the two additions does not change the sum.
   * - Core sums while a block flush is being added
     - Flush words take a lane before core sums. A core sum waits at most the ten flush words of its lane, so while its port runs and no frame waits for its drain, ``core_ready`` stays low for at most 22 cycles at a time.
   * - A core beat during the drain
     - Only a beat of the next frame can arrive, and ``core_ready`` is low from the previous ``FRAME_LAST`` beat until the drain ends, so it waits.
   * - Band segments during the drain
     - Taken into the free buffer half. Their blocks start after the drain.
   * - Both end markers in one cycle, or in either order
     - The frame ends when both have been taken and every block of the last segment has been added. The order is free.
   * - A geometry write during traffic
     - Goes to the pending set and changes nothing until the drain ends, or until ``APPLY`` while idle.
   * - ``APPLY`` in the cycle in which the first beat of a frame is taken
     - ``APPLY`` is ignored if a beat of the frame was taken at an edge before the one at which the write is performed, except a beat discarded as malformed that was taken at an edge before the one at which the drain of the frame before ended. A frame whose first beat is taken at that edge or later uses the new geometry.
   * - A write to ``ERRORS`` in the cycle of a new error
     - The new error bit stays set.
   * - A register read during traffic
     - Returns the value in the ``clk`` cycle of the access. ``STATUS`` and ``FRAME_COUNT`` can change in the next cycle.

Resets
------

Each reset acts on the handshake outputs as soon as its pin falls, and on
the logic through a synchronizer in each domain that it reaches, which
asserts the reset one edge after the pin falls and releases it three edges
after the pin rises. Each must be held low for at
least 10 ns, two ``cfg_clk`` periods, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What follows its release
   * - ``rst_n``
     - Every register of the ``clk`` domain, the register file included, and both halves of the register bridge. The input buffer halves are marked empty, and any frame in progress is lost.
     - Three ``clk`` cycles of synchronizer, then 250 cycles in which both accumulator memories are cleared (``STATUS.CLEARING``). The clearing ends at the 253rd rising edge of ``clk`` after ``rst_n`` rises, counting the first edge at which the synchronizer samples it high (``rst_n`` rising at least 0.1 ns away from a ``clk`` edge). An access that waited through the reset and the clearing is performed at the 254th edge, where a write takes effect, and its ``csr_ack`` rises at the third rising edge of ``cfg_clk`` after that edge (the two edges at least 0.1 ns apart), as for every access. The input ports are stopped until the start write (see "Starting the ports"). ``band_ready`` and ``core_ready`` rise at the first rising edge of ``clk`` after the edge at which the start write is performed in the ``clk`` domain, so before ``csr_ack`` rises for it, and a waiting port lowers its ready again.
   * - ``cfg_rst_n``
     - Both halves of the register bridge. The registers and the datapath are not touched.
     - Three cycles of synchronizer in each domain. An access in flight is dropped: a write that had reached the ``clk`` domain takes effect, and one that had not does not. A request that stays high through the reset is performed after it as a new access.
   * - Both together
     - The union of the two.
     - As for ``rst_n``.

A reset of ``clk`` alone loses the frame in progress, and the ports find
the next whole frame that both streams send, as "Starting the ports"
describes. The seam router and the cores can simply go on sending in order,
or start again at a frame's first beat. Every frame that is drained after
the resynchronization pairs band segments and core sums of one frame.

Going on in order works for frames of any length, one band segment
included, and for a reset at any beat. A reset can find the band source
inside the next frame's last segment, whose end the band port cannot
recognize after the reset, so the port seeks through the frame after it as
well and waits two frames ahead of the core port. The tag rule of "Starting
the ports" then lets the core port seek twice.

A second ``rst_n`` during the ports' first seek after a start write is
different. One port may then already wait at a frame's first beat while the
other source has hardly moved, and after the reset that port seeks through
the whole frame that it waited at, one frame further. The ports can then
wait two or three frames apart the other way round, which the tags read
wrongly, and frames four apart are paired with no error bit. So if ``rst_n``
falls after you have issued a start write and before you have read
``STATUS`` with ``BAND_SEEKING`` and ``CORE_SEEKING`` both 0, the seam router
and the cores must both start again at the first beat of one frame. That
always locks. Release 1.3 behaves the same way here, but with some frame
lengths it sets ``TAG_MISMATCH`` and never runs instead. A ``cfg_rst_n``
alone never changes the statistics.

Release 1.3 needed frames of at least three band segments here. With a next
frame of one or two segments its ports waited two or three frames apart:
tags two apart never agreed, and tags three apart read as one behind, so
frames four apart were paired. With release 1.3, where frames can be that
short, the seam router and the cores must both start again at the first beat
of one frame after ``rst_n``.

In ``scan_mode`` the synchronized resets are held off, and ``rst_n`` and
``cfg_rst_n`` reach only the handshake outputs and the synchronizers' first
two stages.
