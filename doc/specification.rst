Halyard-ALF specification
=========================

Halyard-ALF recomputes the luma adaptive loop filter (ALF) statistics along
the seams of a 4x4 tile grid and merges them with the sums that the 16
encoder cores found inside their own tiles. It is one flat ASAP7 block,
``halyard_alf``, clocked at 1.3365 GHz (748 ps), nine times the 148.5 MHz
pixel clock, with a 200 MHz register clock. The same layout also serves the
1.188 GHz grade (842 ps, eight times the pixel clock). Ports, beat formats, registers
and resets are in the interface description. This page defines the
statistics, the units that form them, and the floorplan and clocking.

This page describes release 2.0. Its RTL holds the port start and band
input change that release 1.4 made in metal (section "Port start"), and it is
laid out again on new base layers, with a new clock tree and the spare cell
islands placed again. Section "Earlier releases" says where releases 1.3 and
1.4 differ.

Data flow
---------

The seam router sends each seam as a band 32 samples wide, 16 on each side
of the seam, in segments of 32 (across) by 48 (along) samples. A segment is
256 beats of six reconstructed and six original samples. It is written into
one half of the input buffer while the array works on the other half.
Statistics are formed for the centre 24 by 40 samples of a segment, six by
ten 4x4 blocks. The outer four samples on each side are context for the 7x7
diamond and the classification window, so consecutive segments overlap by
eight rows.

Each block passes through five units:

1. The window former reads a 10x10 window of reconstructed samples and the
   4x4 original block from the input buffer, and presents them in picture
   orientation.
2. The classifier finds the block's class (0 to 24) and transpose index
   (0 to 3). It works one block ahead of the tap former.
3. The tap former takes one sample every ``PHASES`` cycles and forms its
   twelve pair terms, reordered by the transpose index, the target
   difference and the target energy.
4. The multiply array forms the sample's 90 products over ``PHASES`` cycles,
   one product per column and cycle, and sums them per block.
5. The accumulator unit adds the block's sums into the class's
   accumulators by read-modify-write.

The cores' sums are added into the same accumulators. At frame end the
accumulator unit drains every class to the solver port and clears it.

Statistics
----------

In this section ``R(x, y)`` is the reconstructed and ``O(x, y)`` the original
sample at picture column ``x`` and row ``y``, with samples outside the
picture taken as the router pads them. ``W`` and ``H`` are the picture width
and height, and ``C = 2^L`` is the CTU size (32, 64 or 128). All arithmetic
is exact.

Block positions
~~~~~~~~~~~~~~~

For a segment of seam ``s`` with position ``P`` and along index ``k``,
across position ``a`` is seam coordinate ``P - 16 + a`` and along position
``l`` is ``40 k - 4 + l``. For a vertical seam the across coordinate is
``x`` and the along coordinate is ``y``; for a horizontal seam the reverse.
The blocks of a segment have across offsets ``a = 4 + 4 i`` (``i`` 0 to 5)
and along offsets ``l = 4 + 4 j`` (``j`` 0 to 9), which gives each block's
top-left sample ``(x0, y0)``.

A block adds nothing (it is skipped) when any of these holds:

* For a vertical seam, ``y0 >= H``. For a horizontal seam, ``x0 >= W``.
* The seam is horizontal and ``Pv - 12 <= x0 < Pv + 12`` for an enabled
  vertical seam at ``Pv``. The vertical seam counts that crossing block.
* The segment's seam is above 5 or disabled.

A skipped block still passes through the tap former and the array and takes
its 16 sample slots, so the array's time per segment does not depend on the
geometry. Only its flush is dropped.

Virtual boundaries
~~~~~~~~~~~~~~~~~~

Every CTU row has a virtual boundary four rows above its bottom, between
``yc = C - 5`` and ``yc = C - 4``, where ``yc = y mod C`` is a row's position
in its CTU. The picture's last CTU row has one only if the row at
``yc = C - 4`` lies inside the picture, so a row ``y`` has a virtual boundary
in its CTU when ``(y >> L << L) + C - 4 < H``. This is the standard's
condition for ``applyAlfLineBufBoundary``: the boundary is dropped only where
the last CTU row holds ``C - 4`` rows or fewer.

Classification
~~~~~~~~~~~~~~

This follows ITU-T H.266, section "Derivation process for ALF transpose and
filter index for luma samples", for a bit depth of 10.

The gradients at a sample are

* ``V = |2 R(x, y) - R(x, y - 1) - R(x, y + 1)|``
* ``Hz = |2 R(x, y) - R(x - 1, y) - R(x + 1, y)|``
* ``D0 = |2 R(x, y) - R(x - 1, y - 1) - R(x + 1, y + 1)|``
* ``D1 = |2 R(x, y) - R(x + 1, y - 1) - R(x - 1, y + 1)|``

where a row has a virtual boundary, a sample at ``yc = C - 5`` takes row
``y`` in place of row ``y + 1``, and a sample at ``yc = C - 4`` takes row
``y`` in place of row ``y - 1``.

For block ``(x0, y0)``, the sums ``sumV``, ``sumH``, ``sumD0`` and ``sumD1``
run over the samples ``(x0 + i, y0 + j)`` with ``i`` from -2 to 5, ``j`` from
``minY`` to ``maxY``, and ``i + j`` even. With ``yc = y0 mod C`` and a
virtual boundary in the block's rows:

* ``yc = C - 8``: ``minY = -2``, ``maxY = 3``, ``ac = 96``
* ``yc = C - 4``: ``minY = 0``, ``maxY = 5``, ``ac = 96``

and otherwise ``minY = -2``, ``maxY = 5``, ``ac = 64``. Then

* ``act = min(15, ((sumV + sumH) * ac) >> 14)``
* ``class = varTab[act]`` with ``varTab = 0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4``
* ``hv1, hv0, dirHV = sumV, sumH, 1`` if ``sumV > sumH``, else ``sumH, sumV, 3``
* ``d1, d0, dirD = sumD0, sumD1, 0`` if ``sumD0 > sumD1``, else ``sumD1, sumD0, 2``
* if ``d1 * hv0 > hv1 * d0``: ``hvd1, hvd0, dir1, dir2 = d1, d0, dirD, dirHV``,
  else ``hv1, hv0, dirHV, dirD``
* ``strength = 2`` if ``2 hvd1 > 9 hvd0``, else 1 if ``hvd1 > 2 hvd0``, else 0
* if ``strength > 0``: ``class += 5 (2 (dir1 & 1) + strength)``
* ``transpose = T[2 dir1 + (dir2 >> 1)]`` with ``T = 0, 1, 0, 2, 2, 3, 1, 3``

Pair terms
~~~~~~~~~~

For each sample ``(x, y)`` of a block, with ``c = R(x, y)``, the vertical
offsets ``y1, y2, y3`` are 1, 2, 3, except where the row has a virtual
boundary:

.. list-table::
   :header-rows: 1

   * - ``yc``
     - ``y1, y2, y3``
   * - ``C - 5`` or ``C - 4``
     - 0, 0, 0
   * - ``C - 6`` or ``C - 3``
     - 1, 1, 1
   * - ``C - 7`` or ``C - 2``
     - 1, 2, 2

The twelve geometric pair terms are ``G[g] = R(p) + R(q) - 2 c``:

.. list-table::
   :header-rows: 1

   * - ``g``
     - ``p``
     - ``q``
   * - 0
     - ``(x, y + y3)``
     - ``(x, y - y3)``
   * - 1
     - ``(x + 1, y + y2)``
     - ``(x - 1, y - y2)``
   * - 2
     - ``(x, y + y2)``
     - ``(x, y - y2)``
   * - 3
     - ``(x - 1, y + y2)``
     - ``(x + 1, y - y2)``
   * - 4
     - ``(x + 2, y + y1)``
     - ``(x - 2, y - y1)``
   * - 5
     - ``(x + 1, y + y1)``
     - ``(x - 1, y - y1)``
   * - 6
     - ``(x, y + y1)``
     - ``(x, y - y1)``
   * - 7
     - ``(x - 1, y + y1)``
     - ``(x + 1, y - y1)``
   * - 8
     - ``(x - 2, y + y1)``
     - ``(x + 2, y - y1)``
   * - 9
     - ``(x + 3, y)``
     - ``(x - 3, y)``
   * - 10
     - ``(x + 2, y)``
     - ``(x - 2, y)``
   * - 11
     - ``(x + 1, y)``
     - ``(x - 1, y)``

Operand ``E[idx[g]] = G[g]``, where ``idx`` is the H.266 coefficient order for
the block's transpose index:

.. list-table::
   :header-rows: 1

   * - Transpose
     - ``idx[0]`` to ``idx[11]``
   * - 0
     - 0 1 2 3 4 5 6 7 8 9 10 11
   * - 1
     - 9 4 10 8 1 5 11 7 3 0 2 6
   * - 2
     - 0 3 2 1 8 7 6 5 4 9 10 11
   * - 3
     - 9 8 10 4 3 7 11 5 1 0 2 6

Each operand fits 12 bits signed (-2046 to 2046). The target is
``T = O(x, y) - R(x, y)``, 11 bits signed.

Products and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~

A class has 92 accumulators. Products 0 to 77 are ``E[m] E[n]`` for
``0 <= m <= n <= 11`` in row order (``m`` outer), products 78 to 89 are
``E[m] T`` for ``m`` from 0 to 11. Accumulator ``k`` sums product ``k`` for
``k`` below 90, accumulator 90 sums ``T^2``, and accumulator 91 counts the
samples. Each sums over every sample of every block of the class that is not
skipped, plus the core sums, modulo 2^48. Accumulator ``k`` of class ``c``
lies in word ``w = k / 5``, slot ``k mod 5``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Band input
     - ``alf_band_input``
     - Port registers, skid buffer, segment framing, buffer half control, segment descriptors
   * - Input buffer
     - ``alf_sram_256x64`` (4)
     - Reconstructed and original samples of each half
   * - Window former
     - ``alf_window_former``
     - Block order, block position and skip, window reads, transpose to picture orientation
   * - Classifier
     - ``alf_classifier``
     - Class and transpose index, pipelined
   * - Tap former
     - ``alf_tap_former``
     - Pair terms, target and energy of one sample every ``PHASES`` cycles
   * - MAC sequencer
     - ``alf_mac_sequencer``
     - Operand, phase and stall registers, stage valids, block energy and count
   * - MAC column
     - ``alf_mac_column`` (``COLUMNS``)
     - Operand select and Booth recoding, multiply with 3:2 into the partial sum, accumulate
   * - Flush
     - ``alf_flush``
     - Flush registers and the word selects of both lanes
   * - Accumulator unit
     - ``alf_accumulator``, ``alf_acc_lane`` (2)
     - Read-modify-write lanes, hazard wait, priority, clearing, drain
   * - Accumulator memory
     - ``alf_sram_256x256`` (2)
     - Even and odd words
   * - Core input
     - ``alf_core_input``
     - Port registers, skid buffer, beat checks
   * - Solver output
     - ``alf_solver_output``
     - Three-word buffer and output register
   * - Frame control
     - ``alf_frame_control``
     - End-of-frame markers, port holds, drain start and end, band and core tag comparison at the drain
   * - Port start
     - ``alf_port_start``
     - State of each input port after ``rst_n``, tag comparison, frames dropped
   * - Register file
     - ``alf_registers``
     - Registers, pending and active geometry
   * - Register bridge
     - ``alf_csr_bridge_cfg``, ``alf_csr_bridge_clk``
     - Four-phase crossing between ``cfg_clk`` and ``clk``
   * - Wrappers
     - ``alf_reset_sync``, ``alf_sync``, ``alf_clock_gate``
     - Reset synchronizer, two-stage synchronizer, clock gate cell

Input buffer
~~~~~~~~~~~~

The four ``fakeram_256x64`` memories hold the reconstructed and the original
samples of each half. Beat ``n`` is written at address ``n``, 60 of 64 bits
used. A half is full after its 256th beat and free once the window former has
read its last block. The band port is ready while a half is free or filling.

Port start
~~~~~~~~~~

Each input port is stopped, seeking, waiting or running, as the interface
description's section "Starting the ports" defines. The port logic itself
stays in the band and core inputs, and ``alf_port_start`` holds the two
states, compares the tags and counts the frames dropped. The core port
recognizes its ``FRAME_LAST`` beat at the pins, as it already does for the
port hold, and drops ``core_ready`` for the next edge. The band port counts a
segment's beats from its port register, a cycle behind the pins. When 255
beats of a frame's last segment are counted and ready is high, ``band_valid``
at the pin marks the edge that takes the last beat, and ready falls at that
edge, so the port stays ready while it seeks and never takes a beat of the
next frame. This adds one gate between ``band_valid`` and the ready register
to the band port's input paths. A waiting port reads the tag from the beat held in its port register, which
the source must keep offering until it is taken. Discarded beats never
enter the skid buffers, so they set no ``BUSY`` and no error bit.

While a frame waits for its drain, the band input also drops its running
ready in the next frame's last segment. The stop holds while the segment
being written is a ``FRAME_LAST`` segment and an earlier frame's band end
marker waits for its drain (``in_segment``, ``current_frame_last`` and
``band_last_taken`` all set). The segment state is set when the framing
takes the segment's first beat, one edge after the port register, and the
ready register falls one edge later, so the port takes at most three beats
of that segment before the drain ends.

When both ports wait, the port start compares their tags. Equal tags start
both ports. The band port seeks again when its tag is one less than the core
port's, and the core port seeks again for every other difference, tags two
apart included, because after one reset the band port never waits more than
one frame behind or two ahead. The comparison sets no error bit, and the
port start holds no error register. ``ERRORS.TAG_MISMATCH`` is set by the
frame control alone, when the band and core tags of a frame differ at the
start of its drain. The interface description, sections "Frames",
"Starting the ports" and "Resets", gives the reasons and the bounds.
Release 1.3 had neither the stop nor the two-apart rule, and release 1.4
made both in metal (section "Earlier releases").

Window former
~~~~~~~~~~~~~

The window former takes the blocks of a full half in along-major order
(``j`` outer, ``i`` inner). The order is not visible in the results. For
each block it reads ten across positions times three words of reconstructed
samples (30 reads) and up to eight words of original samples from the other
memory, into a window register, and turns the window into picture
orientation: rows are along positions for a vertical seam and across
positions for a horizontal one. It holds two windows, so that one is read
while the classifier and tap former use the other.

Multiply array
~~~~~~~~~~~~~~

``PHASES = ceil(90 / COLUMNS)``. Product ``k`` is formed by column
``k mod COLUMNS`` in phase ``k / COLUMNS``. The block is built with 12
columns, the count whose first synthesis came nearest 50,000 placed cells, so
a sample takes eight cycles and a block 128. The sequencer holds the thirteen operand
registers (``E[0]`` to ``E[11]`` and ``T``), the phase register and the stall
register, which reach every column. A column has three register stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Logic
   * - Select
     - Operand, phase and stall registers
     - Column partial-product registers
     - Operand select for the phase, radix-4 Booth recoding of one operand, and the choice of each Booth digit's multiple of the other
   * - Multiply
     - Column partial-product registers
     - Carry-save registers
     - Inversion of the rows of negative digits, compression with the partial sum into two rows
   * - Accumulate
     - Carry-save registers
     - Partial sums
     - 27-bit carry-propagate add

The choice of each digit's multiple sits in the select stage, because the
select and Booth recoding alone take about half the time of the other two
stages, and the stages must lie within 10% of each other. A product is at most 2046^2 in magnitude, and sixteen of them fit 27 bits
signed. The partial sums of a column form a ring of ``PHASES`` registers
that moves on each accumulate, so a product joins the sum written
``PHASES`` accumulates earlier. The first product of each phase in a block
adds to zero. Each stage has its own clock gate, enabled by the phase-valid
delayed to that stage, held by the stall and forced on during reset. One
cycle after the last accumulate of a block the ring is copied to the flush
registers, tagged with the block's class. If the flush registers are still
full one cycle before that copy, the stall register is set and holds every
stage and the sequencer until they are free.

Accumulator unit
~~~~~~~~~~~~~~~~

Word ``w`` of class ``c`` is stored in memory ``w mod 2`` at address
``10 c + w / 2``. Each lane reads a word, adds up to five sign-extended
partials or one core sum, and writes the word back two cycles later. A
request whose word is in flight in its lane waits until the write is done.
Flush words take a lane before core sums. After ``rst_n`` both lanes write
zeros to addresses 0 to 249, then the ports become ready. The drain reads
the 475 words in class and word order, alternating lanes, writes zero behind
each read, and passes the words through a buffer of at least three words to
the solver port's output register.

Throughput
----------

At 12 columns a segment's 60 blocks take 7,680 cycles, 5.74 us at 748 ps,
while the seam router delivers 1,280 new band samples, counting each band row
once. That is about 223 Msample/s of band samples (198 at 842 ps), against
the 138 Msample/s of an 8K120 frame's seam bands, and 167 Msample/s through
the array (148.5 at 842 ps). The workload run of the testbench prints the
accepted rate as ``FIGURE band_msamples_per_s``. The band port's stop in the
next frame's last segment (section "Port start") delays only a next frame of
one segment, and leaves the rate of longer frames as it was.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 748 ps, or 842 ps in the slower grade
     - The datapath, the memories, the register file and the ``clk`` half of the bridge
   * - ``cfg_clk``
     - 5 ns
     - The ``cfg_clk`` half of the bridge

The bridge carries a request level from ``cfg_clk`` to ``clk`` and an
acknowledge level back, each through a two-stage synchronizer. The address,
write flag and data are held stable by the request and sampled only after
the synchronized level rises, and the read data is held while the
acknowledge is high. Both crossings are bounded to one ``clk`` period in the
constraints, and their hold checks are cut, because the two clocks are
asynchronous.

``rst_n`` resets the ``clk`` domain through its synchronizer. ``rst_n`` and
``cfg_rst_n`` together reset both halves of the bridge, each through a
synchronizer of its own domain. A reset synchronizer has two stages with an
asynchronous clear and a third plain register, so the logic behind it sees a
reset that changes only on a clock edge, while the handshake outputs are
ANDed with the reset pins themselves and fall at once. The minimum reset
lengths, and what each reset clears, are given in the interface description,
section "Resets".

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 748 ps (or 842 ps), ``cfg_clk`` 5 ns
     - ``scan_en`` and ``scan_mode`` at 0
   * - ``shift``
     - ``clk`` and ``cfg_clk`` at 10 ns
     - ``scan_mode`` at 1, ``scan_en`` free with a 2.5 ns budget

Clock gating
~~~~~~~~~~~~

Every register bank of 16 or more flip-flops that loads on an enable is
clocked through a clock gate, the kit's ICG cell in the ``alf_clock_gate``
wrapper, so that it draws no clock power while it holds. The gate's enable
covers every way the bank loads: its load condition, a synchronous reset or
clear, a reset-time write, a drain and a flush. Where the enable equals the
bank's whole load condition, the bank has no load multiplexer behind the
gate; where it is wider, the bank keeps its own load condition. Pipeline
stages that the workload leaves idle for most cycles are gated on their
stage's valid, but only where every reader of the stage reads it only while
that valid is set. A bank of more than about 130 flip-flops is split over
several gates with the same enable, one for each group of registers that the
placer keeps together (a row of a window, an entry of a buffer, a lane),
except where an array stays on one gate: the classifier's stage 2
magnitudes (176) and the tap former's stage 1 terms, stage 2 operands and
slot operands (144 each). The
synchronizers, the reset synchronizers, the registers that take a port's
pins every cycle and both halves of the register bridge are not gated, and
no enable comes from a pin or from the other clock's domain. The gate's
clock arrives about one branch delay before its registers', which its
enable's timing allows for; the sign-off timing checks the gating setup and
hold of every gate at every corner. The table "Clock gates" in section
"Clock tree" lists the gates.

Capture is timed as ``func``. Scan insertion builds 16 chains, none of which
crosses between the two clock domains or ends on the first stage of a
synchronizer. ASAP7 has no scan flip-flop with an asynchronous reset, so the
datapath uses synchronous resets and only the first two stages of each reset
synchronizer have asynchronous ones. ``scan_mode`` holds the synchronized
resets off, so that the chains alone set every register in test. The clock
gates' test enable is ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - Input buffer
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - Reconstructed and original samples of each half, 60 of 64 bits used
   * - Accumulators
     - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - Even and odd words, 240 of 256 bits used

Both are single-port with one cycle of read latency and their pins on the
left edge on M4. Their LEF views obstruct M1 to M4 only, so signals cross
them on M5 to M7. They have only a typical timing view, which is derated by
10%, so every figure on a path through them is an estimate. The project's
simulation models write the new word, where the kit's model ORs it into the
old one. The IR drop analysis adds 3 mW to each ``fakeram_256x64`` and
8 mW to each ``fakeram7_256x256`` on top of the memory's own power on the
workload run, so that the memories draw 6.73 and 11.76 mW in run r36, more
than the requirements assume.

Floorplan
---------

Measured positions, widths and pin places of the current layout are in the
page "Physical figures", which is generated from each layout and its
sign-off run and names that run in every table. This section gives the plan
and its reasons.

Outline
~~~~~~~

The outline was fixed at RTL freeze from the synthesis of the freeze
candidate (run r02, 12 columns), at 53% utilisation in a 1.2:1 core that is
wider east to west. Heights step by two rows (0.54 um), so that the core
starts and ends on a VSS rail. Widths step by 0.432 um, a whole number of
both the 0.054 um site and the 0.048 um M4 and M5 track pitch, so that sites
and tracks meet.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Synthesized cell area, memories aside (run r02)
     - 8,204 um2
   * - Memory area, 4 x 16.72 x 42.0 + 2 x 33.25 x 84.0
     - 8,395 um2
   * - Core area at 53%, (8,204 + 8,395) / 0.53
     - 31,319 um2
   * - Core height, the square root of 31,319 / 1.2 = 161.55 um, in whole row pairs
     - 161.46 um (299 pairs)
   * - Core width, 1.2 x 161.46 = 193.75 um, to the nearest whole 0.432 um step (448.5, rounded up)
     - 193.968 um (449 steps)
   * - Core
     - 193.968 x 161.46 um, 31,318.1 um2, 53.0%, 1.201:1
   * - Die, with a 2.16 um margin on every side
     - 198.288 x 165.78 um, 32,872.2 um2

The 2.16 um margin between the die edge, where the pins lie, and the rows is
a whole number of both steps. Later netlists are placed in the same outline,
and the floorplan stage reports the utilisation that each synthesis gives in
it. Timing repair, hold buffers and the clock tree add cells, so the routed
utilisation is higher (table "Outline and utilisation").

Memories and channels
~~~~~~~~~~~~~~~~~~~~~

The two accumulator memories are 84 um tall and cannot stand one above the
other, so they face each other at the south edge of the east half. The
eastern one is placed in R0 with its pins to the west, and the western one
mirrored (MY) with its pins to the east, so that both pin edges face the
channel between them. The lanes' registers have no fence: in runs r10, r14,
r18 and r19 the placer put 41 to 56% of each lane's registers in that channel and
33 to 50% north of the memories, over an x span of 92 to 108 um. The physical figures
page gives each lane's measured spread for its run (table "Accumulator lane
registers"). A strip along the east edge holds the
solver output registers and pins. The flush registers and the lanes' word selects sit west
of the western memory, so that only the selected 135 bits a lane cross it,
on M5 to M7.

The input buffer memories sit along the north edge as two facing pairs, one
pair per buffer half, the western memory of each pair mirrored (MY) and the
eastern one in R0, so that both face the pair's channel, where the write and
read registers sit. The band pins lie on the north edge between the pairs,
with their input registers below. The window former and classifier sit south
of the input buffer, and the multiply array fills the centre, with the
operand registers in its middle, so that the broadcast runs both ways.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Reason
   * - Accumulator channel
     - 16.0
     - Pin access for both memories' facing pin edges, and room for the lane registers nearest the pins
   * - Solver strip
     - 13.0
     - Holds the three-word buffer and output register of the solver port beside its pins
   * - Input buffer channel, each pair
     - 10.0
     - Holds the pair's write and read registers between its two pin edges
   * - Band pin gap, between the pairs
     - 40.0
     - Holds the 130 band pins and, below them, their input registers
   * - Halo round each memory
     - 2.0
     - Placement blockage, which leaves room for the pin access and the supply connections of the memory

The floorplan places the memories exactly, puts their x origins on the
0.432 um step and the input buffer's y origin on the 0.048 um M4 grid, so
that their M4 pins meet the tracks. Rounding to these steps makes the
measured widths differ from the table above by up to 0.43 um (table "Channel
widths").

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Region
     - Layer
   * - North
     - ``band_*``
     - Between the two input buffer pairs
     - M5
   * - West
     - ``core_*``
     - Whole edge
     - M4
   * - East
     - ``sol_*``
     - Whole edge
     - M4
   * - South
     - ``csr_*``, ``cfg_clk``, ``cfg_rst_n``
     - West 40% of the edge, below the register bridge
     - M5
   * - South
     - ``clk``, ``rst_n``
     - Middle fifth of the edge
     - M5
   * - South
     - ``scan_*``
     - East 40% of the edge
     - M5

The pin placer orders the pins inside each region to shorten their wires, so
the bits of a bus do not follow their index along the edge. The table
"Signal pins by edge" gives each port's span and order, and the LEF view
gives every pin's place. Signals are routed on M1 to M7, and the power grid
has its top straps on M8 and M9, which are also the block's supply pins.

Power grid
----------

Every row has VDD and VSS rails on M1 and M2. Straps on M5 to M9 carry the
supply down from the M8 and M9 pin straps, with VDD and VSS alternating on
each layer, so that straps of the two nets lie half a pitch apart.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Share of the layer
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.54
     - Every row
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - 4.4%
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - 10.7%
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - 10.1%
   * - M8
     - Horizontal
     - 1.6
     - 21.6
     - 14.8%
   * - M9
     - Vertical
     - 1.6
     - 21.6
     - 14.8%

The share of a layer is twice the width over the pitch, for both nets. The
rails join the M5 straps directly, so M3 and M4 stay free for signals. The
vias from M6 to M7 and from M8 to M9 use a wider cut pitch (0.078 and
0.114 um) than the grid generator's default arrays, as the kit's rules ask.
The memories' M4 supply pins are joined to the M5 straps that cross them,
inside their halo.

The static IR drop limit is 3% of the 0.7 V supply, 21 mV, on each rail. The
sign-off check takes the power of the workload run at the typical corner,
with the memories at the power given in "Memories", and ideal supplies at
every M9 pin strap. Since the memories' power is assumed, the drop is an
estimate. The table "Static IR drop" gives the worst drop of each net, its
place and its share of the limit (1.83% on VDD in run r26, 61% of the
limit, against 1.86% in run r19 and 1.51% at 842 ps in run r14), and the two
tile tables give a coarse map. In run r26 the worst VDD drop lies on the
north edge beside the input buffer memories. No picture of the map is
drawn. The sign-off IR check writes the voltage at every supply pin of every
cell to ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in its run folder,
and the tile tables are taken from those.

Clock tree
----------

Each clock has one tree from its pin on the south edge, with its root
buffer near the middle of the registers. The 133 clock gates (section
"Clock gating") are the kit's ICG cells, and each gate's branch gets a tree
of its own, balanced against the free registers of its clock. The 48 clock
gates of the spare cell islands (section "Spare cells") hang on the tree
like the others. About 380 of the ``clk`` registers hang on the free tree
and the rest behind gates.

The band port's input registers, its valid and ready registers and the six
memories are clocked ahead of the registers' mean. They are taken off the
``clk`` net before the tree is built and fed afterwards from branches of
their own, which start beside the root buffer. The tree's leaves can then
be coarse. In releases 1.2 to 1.4 these registers and memories hung on the
nearest leaf net of the tree that switched early enough. That needed a
fine leaf level, which the builder made only under a skew bound of 10 ps,
at a cost of about 1,130 tree buffers where 712 serve (run r23).

.. list-table::
   :header-rows: 1

   * - Choice
     - Setting
     - Reason
   * - Root buffer
     - ``BUFx24_ASAP7_75t_SL``
     - The largest buffer, at the root, which the whole tree loads
   * - Tree buffers
     - ``BUFx12_ASAP7_75t_SL``, ``BUFx12f_ASAP7_75t_SL``, ``BUFx16f_ASAP7_75t_SL``
     - SLVT buffers shorten the insertion delay, and with it the skew that the 5% derates add, which halved the hold buffers on the scan paths and ports at the fast corner
   * - Sink clusters
     - At most 30 sinks within 60 um under one leaf buffer
     - The scan stitch groups registers by the same count, so that chain neighbours share a leaf
   * - Skew bound
     - 40 ps, given to the tree builder
     - Above the 32 ps that the builder keeps back for routing. Under that reserve it splits the gated branches' leaf clusters at periods below about 830 ps (run r23). Bounds of 25, 30 and 40 ps gave the same tree on release 2.0's placement (run r35)
   * - Wire estimate while building
     - M5
     - The platform's single clock wire value is about M2's, far from the trunk layers
   * - Routing layers
     - M4 to M7 in global routing
     - The detailed router reaches M2 and M3 near the sinks
   * - Non-default rule
     - Double spacing on the upper half of the non-leaf levels
     - Lowers coupling on the long trunk nets
   * - Early root
     - One ``BUFx12f_ASAP7_75t_SL`` beside the root buffer, on the root buffer's input net
     - The root buffer drives the whole tree and takes about 35 ps at SS, which the early branches cannot spare
   * - Early branches
     - Eight, each a chain of ``BUFx6f_ASAP7_75t_SL`` delay buffers and a ``BUFx12f_ASAP7_75t_SL`` driver, fed from the early root and standing evenly on the line from the root buffer to the branch's loads
     - One branch for the band port's data registers, one for its valid and ready registers and one for each memory, so that each is delayed on its own into its window
   * - Band port data clock
     - The 128 data registers in eight groups of 16 by place, each under one ``BUFx12f_ASAP7_75t_SL`` at its centre, all on one branch, 30 to 45 ps before the registers' mean arrival
     - See below
   * - Band port valid and ready clock
     - Both registers directly on their branch, 10 to 25 ps before the mean
     - See below
   * - Memory clock
     - One ``BUFx6f_ASAP7_75t_SL`` beside each memory's clock pin, on its branch, 55 to 85 ps before the mean
     - See below

The clock tree stage sets each branch's chain: it measures each branch's
arrival without a chain and with one delay buffer, takes a first count from
the step, and then moves each count by one until its branch arrives within
its window, at SS on the placement's estimated wires. It stops if a branch
cannot reach its window, or if a memory is clocked after the registers'
mean. The chain's cells stand along the branch, so that its delay lies in
cells rather than in one long wire and scales from SS to FF as the tree's
does. With one driver beside the root buffer and the whole way to the north
edge in its wire, the data registers' lead fell from 55 ps at SS to 25 ps at
FF (design review, row 27).

The band port's input registers are clocked ahead of the mean so that the
inputs need fewer hold buffers. The input's earliest arrival is the
registers' mean clock, and at FF the derates put a port register that is
clocked at the mean 29 ps after it, so each band input needs about 43 ps of
hold buffers at FF without an early clock. Those buffers are 2.2 times as
slow at SS, where they took 127 ps of the band port's 201 ps inside the
block at 748 ps (run r17). The lead is bounded by the clock check, which
keeps every register on a port path within 5% of the period of the mean at
every corner (37.4 ps at 748 ps), so the windows are set at the registers
with room below that bound. The valid and ready registers take less lead,
since their setup from ``band_valid`` is the port's tightest and their hold
has room to spare. The ECO stage reports the largest lead of a port register
on the finished layout.

The memories need 50 ps of hold time on every input, so an early clock saves
hold buffers on their inputs and gives their read data more time. What
limits the lead is setup at the memory inputs, which keep over 100 ps at SS,
while the read paths keep over 120 ps of hold at every corner (design
review, rows 29 and 30). The buffer beside the pin keeps the long branch
wire off the memory's 25 fF clock pin.

The separate branches share no clock path with the tree after the ``clk``
port, so paths between them and the tree take no reconvergence credit. On
release 2.0's layout the flow inserted 2,252 hold buffers (1,478
``BUFx2_ASAP7_75t_L`` and 774 ``BUFx4_ASAP7_75t_L``), against 2,340 in
release 1.3, and the ``clk`` tree has 731 buffers against 1,198. The run
record of release 2.0's sign-off gives the clock and hold buffers' power.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Count
     - Enable
     - Registers behind it
   * - ``u_select_gate``, per column
     - 12
     - Phase-valid, held by the stall, on in reset
     - Partial-product registers
   * - ``u_multiply_gate``, per column
     - 12
     - Phase-valid delayed to the multiply stage, held by the stall, on in reset
     - Carry-save registers
   * - ``u_accumulate_gate``, per column
     - 12
     - Phase-valid delayed to the accumulate stage, held by the stall, on in reset
     - The ring of partial sums
   * - ``u_operand_gate``, sequencer
     - 1
     - A new sample taken
     - Operand registers
   * - ``u_end_gate``, sequencer
     - 1
     - A block's end leaving the array
     - The finished block's class, skip and tags
   * - ``u_flush_gate``, flush
     - 1
     - The copy of the rings, or reset
     - Flush registers
   * - ``u_geometry_gate``, window former
     - 1
     - The active geometry differs from the copies, or the cycle after a change or reset
     - Copies of the picture size, CTU size and seams
   * - ``u_derived_gate``, window former
     - 1
     - The cycle after the copies change, or after reset
     - Seam crossing bounds and virtual boundary rows
   * - ``u_segment_gate``, ``u_block_position_gate``, window former
     - 2
     - Idle or a segment's first cycle; the block position state
     - The segment's registers; the block's position
   * - ``u_word_gate``, ``u_line_samples_gate``, ``u_line_original_gate``, window former
     - 4
     - A read word's tag, per word; a line's last word, for lines 3 to 6 for the original samples
     - Read words held for a line; the line registers
   * - ``u_fill_window_gate``, per window row; ``u_fill_original_gate``
     - 10 + 2
     - A line, for a horizontal seam only the row's own line; lines 3 to 6
     - Fill window
   * - ``u_tap_window_gate``, per window row; ``u_tap_original_gate``
     - 10 + 2
     - The copy of the fill window
     - Tap window and the block's information
   * - Three line, three stage 1, two stage 2, one gradient sum and six decision gates, classifier
     - 15
     - A line; each stage's valid; the clearing or a stage 2 result; a block's sums done and each decision stage's valid
     - The classifier's line and pipeline registers
   * - Stage 0, 1 and 2 gates and two gates a slot, tap former
     - 11
     - A sample issued; each stage's valid; a load of the slot
     - The tap former's pipeline and its two operand slots
   * - ``u_skid_first_gate``, ``u_skid_second_gate``, ``u_write_gate``, ``u_segment_end_gate``, band input
     - 4
     - A pop or a beat taken; the next write; a segment's last beat, or reset
     - Skid buffer entries, write registers of the input buffer, seam counts and descriptors
   * - ``u_read_reconstructed_gate``, ``u_read_original_gate``, input buffer
     - 2
     - A read of that memory in the cycle before
     - Read data registers
   * - ``u_count_gate``, sequencer
     - 1
     - The first phase of a sample, not stalled, or reset
     - Block sample count
   * - ``u_energy_gate``, sequencer
     - 1
     - The first phase of a sample, not stalled
     - Block energy sum
   * - ``u_request_low_gate``, ``u_request_high_gate``, per lane
     - 4
     - A flush word or a core sum offered to the lane
     - The held request, in two halves
   * - ``u_add_low_gate``, ``u_add_high_gate``, per lane
     - 4
     - A request held
     - The add stage, in two halves
   * - ``u_write_low_gate``, ``u_write_high_gate``, per lane
     - 4
     - Add stage valid
     - The write stage, in two halves
   * - ``u_address_gate``, accumulator unit
     - 1
     - Reset, clearing or draining
     - Clearing and drain addresses, and the drained word's address and tags
   * - ``u_entry_gate``, core input
     - 2
     - A beat in the port register, and this entry next
     - One skid buffer entry each
   * - ``u_request_gate``, core input
     - 1
     - A beat at the head of the skid buffer
     - The decoded beat for the lanes
   * - ``u_entry_low_gate``, ``u_entry_high_gate``, solver output
     - 6
     - A drained word for this entry
     - One half of a buffer entry each
   * - ``u_output_beat_low_gate``, ``u_output_beat_high_gate``, solver output
     - 2
     - A word in the buffer
     - The output register, in two halves
   * - ``u_pending_gate``, register file
     - 1
     - A register access, or reset
     - Pending geometry
   * - ``u_active_gate``, register file
     - 1
     - A register access, a drain end, or reset
     - Active geometry
   * - ``u_frame_count_gate``, register file
     - 1
     - A drain end, or reset
     - ``FRAME_COUNT``
   * - ``u_dropped_gate``, port start
     - 1
     - Either port seeking, or reset
     - Frames dropped on each port

Where an enable is wider than the load, the registers keep their own load
condition behind the gate. The gates of the solver output register and of
the dropped-frame counters leave out ``sol_ready`` and the frame ends, which
come from pins, because a gate is clocked ahead of its registers by the
delay of its own branch. Every gate's test enable is ``scan_en``. The table "Clock gate branches"
gives each branch's registers and its mean arrival against the free
registers, and the tables "Insertion delay on the routed layout" and "Mean
clock arrival and port register skew" give the insertion delay and skew at
each corner. The sign-off command limits the clock pin slew to 60 ps at the
typical corner and the skew of the port registers to 5% of the period
(37.4 ps for ``clk`` at 748 ps).

Scan chains
-----------

Every flip-flop is swapped for its scan twin after the floorplan, except the
asynchronous first two stages of the three reset synchronizers, which have
none. After the first global placement the scan flip-flops are stitched into
16 chains by place. Chains 0 to 14 hold the ``clk`` flip-flops in 15 parts
of equal count, and chain 15 holds the ``cfg_clk`` flip-flops alone, so no
chain crosses between the clocks. The two stages of each data synchronizer
stay next to each other in their chain, so no chain ends on a first stage.

Since run r04 the order follows the clock tree. Each clock branch (the free
clock or one clock gate's output) is taken from west to east, in groups of
the tree's cluster size, and each group runs up its western half and down
its eastern half. A step between two leaves needs hold buffers in shift
mode, and a step inside one leaf needs none. Each chain then runs in the
direction that puts its ends nearer its scan ports. The scan enable gets a
buffer tree of its own, with at most 24 loads on a leaf buffer and 12 on a
branch.

The scan flip-flops have only an inverted output, so every stage inverts the
shifted data. The table "Scan chains" gives each chain's clock, length, ends
and units for its run. The scan shift simulation shifts through every chain
of the placed netlist.

Spare cells
-----------

The base layers hold islands of spare cells, so that a later fix of a few
dozen gates and a few flip-flops in the control logic can be made in metal
and vias alone. Every island holds the same mix of tied-off cells, and the
layout flow places the islands after global placement.

Islands
~~~~~~~

.. list-table:: Spare cell mix of one island
   :header-rows: 1

   * - Kind
     - Master
     - Count
     - Reason
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - The scan flip-flop that replaces ``DFFHQNx1``, the size of 287 of the
       288 control registers
   * - ``gate``
     - ``ICGx1_ASAP7_75t_L``
     - 1
     - Clocks the island's flip-flops and holds them off in ``func``
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - Any function can be built from them
   * - ``aoi21``, ``oai21``, ``oai22``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - An enable or condition term in one cell
   * - ``ao22``, ``ao32``
     - ``AO22x1_ASAP7_75t_L``, ``AO32x1_ASAP7_75t_L``
     - 1 each
     - The load multiplexer of a register with an enable, the most used
       multi-input cell of the control logic
   * - ``xor2``, ``xnor2``
     - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - Counters and compares, at the only size that synthesis uses
   * - ``and2``, ``or2``
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
     - The smallest sizes in the kit
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - The most used cell of the control logic
   * - ``inv2``, ``buf``, ``buf4``
     - ``INVx2_ASAP7_75t_L``, ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 1 each
     - Drive a larger load or a longer wire than an x1 cell can
   * - ``tie_low``
     - ``TIELOx1_ASAP7_75t_L``
     - 2
     - The 40 logic inputs and flip-flop 1's data input, at most 21 on each
   * - ``tie_high``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - The data input of flip-flop 0

The mix follows the control logic of release 1.2. In the synthesized
netlist of run r19, the 1,151 cells of the four logic levels before the data inputs of
the 288 control registers are 33% ``INVx1``, 15% ``AO32x1``, 8% ``AND2x2``,
4% ``OR2x2``, 3% ``OAI22x1`` and 2.5% ``NOR2x1``. The flow keeps the
``xp`` and ``x1p`` sizes out of synthesis and repair, so x1 is the smallest
size in use, and ``AND2`` and ``OR2`` have no size below x2 in the kit.
``OA332x1`` (5.5%) and ``OA211x2`` (3.5%) are left out, and a fix builds
them from several cells of the mix. Every spare is LVT, which leaks less
than SLVT.

An island has 24 cells and 2.916 um2 of cell area, about 10.8 um of row.
The flow lays it out in two rows, or in three or four where a narrow
channel has room for nothing wider, and legalizes it with the rest of the
placement, after which its cells are fixed. Every cell of an island lies
within 5 um of the island's median point, and the island's position is the
centre of the bounding box of its cells.

The flow places the islands after global placement, in four passes:

1. A grid of 21.6 um pitch over the core, at the points where an island
   clears the memories' halos and where the estimated wiring is at most
   2.5 times the mean of the standard-cell area. The estimate spreads each
   placed net's half perimeter evenly over its bounding box, in bins of
   10.8 um. Only the two bins at the core input port's pins on the west
   edge and at the mouth of the channel between the accumulator memories
   exceed it.
2. One island at each group of up to 24 control registers, grouped by
   place, that has no island within 10 um of its centre. These make the
   islands denser where the control units are placed.
3. One island beside any control register that is still more than 19 um
   from an island, which is the reach bound (below) less 4 um for the moves
   of legalization and later repairs. A register in a busy bin or a narrow
   channel gets its island there only if no other place lies within that
   distance.
4. Islands beside the control registers farthest from any island, one at a
   time, until the layout holds 48 islands, the count of release 1.3.

The control registers are those of the port start, the frame control and
the ``clk`` half of the register bridge, and the state, count and pointer
registers of the band input, core input, solver output, flush and
accumulator clearing, 287 registers that the flow settings list by name
pattern.

The layout of this release has 48 islands: 33 on the grid, 9 at groups of
control registers, 4 beside registers that were still out of reach and 2
to make up the count. The spares are 1,152 cells and 140.0 um2, 2.1% of the
54,783 placed cells and 1.4% of their area. A fix of a few dozen gates and a
few flip-flops finds its cells in the two or three islands nearest the
changed registers. The farthest control register lies 15.4 um from a whole
island (run r36).

The spare cell check (``make check-spares``) holds the final layout to this
section. It prints the islands, the spares by kind and region, and the
farthest control register from a whole island, and fails unless the layout
holds 48 whole islands. It judges the base layers as released. After a
metal change it fails on each spare that the change uses, since that
spare's inputs leave their tie nets and its output drives logic, and it
names each one. Run on release 1.4's final DEF it failed exactly on the 13
inputs and 6 outputs of its six used spares. A changed layout is judged by
its own sign-off's ``frozen`` and ``equiv`` checks instead (section
"Metal-only changes").

Instances and nets are named by island number ``NN`` (two digits or more),
kind from the table above, and index ``K`` from 0.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
     - Example
   * - Cell
     - ``spare_NN_KIND_K``
     - ``spare_07_nand2_1``, ``spare_07_tie_low_1``
   * - Tie-low nets
     - ``spare_NN_low_K``
     - ``spare_07_low_0``
   * - Tie-high net
     - ``spare_NN_high``
     - ``spare_07_high``
   * - Gated clock
     - ``spare_NN_clock``
     - The gate's ``GCLK`` to both flip-flops' ``CLK``
   * - Enable
     - ``spare_NN_enable``
     - Flip-flop 0's ``QN`` to the gate's ``ENA`` and the next scan input

Ties, scan and clock
~~~~~~~~~~~~~~~~~~~~

Every input of a logic spare is tied low through one of the island's two
tie-low cells, and every output is left open. With all inputs low the cells
sit in a fixed state and never switch, and in the TT Liberty models the
logic spares of an island leak 19.6 nW in that state against 23.0 nW on
average. Flip-flop 0 has its data input tied high and flip-flop 1 its data
input tied low.

Both flip-flops have ``SE`` on ``scan_en`` and are stitched into the ``clk``
scan chains like every other flip-flop, so the scan shift simulation shifts
through them. Both are clocked by the island's ``ICGx1``, whose ``CLK`` is
on the ``clk`` tree, whose test enable is ``scan_en`` and whose ``ENA`` is
flip-flop 0's ``QN``. In ``shift`` mode the gate is open. In ``func`` mode
flip-flop 0 loads a 1 at the first clock edge that the gate passes, after
which its ``QN`` holds the gate shut, so the spare flip-flops draw no clock
power. The clock tree builds the gate's branch like that of any other gate.

To give the spare flip-flops a functional clock, an ECO moves the gate's
``ENA`` from ``spare_NN_enable`` to ``spare_NN_high``, which keeps the gate
open, or to a functional enable, which clocks the flip-flops only with it.
Both are metal changes. Flip-flop 0 is then free for use as well, and its
``QN`` still drives the next scan input, so the chains keep their length
and order. The spare flip-flops have no reset, so a reset comes through a
logic spare, as the design's synchronous resets do.

Reach bound
~~~~~~~~~~~

A fix that uses a spare adds wire from the control logic out to the island
and back. Each leg is modelled as a spare x1 cell at the SS corner (0.63 V,
100 C) driving a wire of length ``L`` on M2 to M4 into one input of a
typical control gate. The leg adds the driver's delay into the wire's
capacitance, the wire's distributed RC delay (Elmore), and the slower
input transition that the receiving gate sees.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Wire, the kit's signal RC values
     - r = 0.0323 kohm/um, c = 0.173 fF/um
   * - Driver, ``NAND2x1_ASAP7_75t_L`` at a 20 ps input transition, worst
       arc and edge
     - 5.14 ps/fF, so 0.89 ps for each um of wire
   * - Receiver, ``AO32x1_ASAP7_75t_L`` input ``A1``
     - C = 0.48 fF
   * - Wire delay, 0.5 r c L\ :sup:`2` + r L C
     - 0.0028 L\ :sup:`2` + 0.016 L ps
   * - Budget for one leg, 5% of the period
     - 37.4 ps
   * - Delay of one leg at L = 26.0 um: driver, wire, receiver
     - 23.2 + 2.3 + 11.9 = 37.4 ps
   * - Route factor, wire length over the Manhattan distance between cell
       centres
     - 1.1
   * - Reach bound, 26.0 / 1.1 = 23.6 um, rounded down
     - 23 um

The budget follows from the control paths' slack. Most of their setup
paths have 100 ps or more of slack at SS in run r19, so two legs (74.8 ps)
and the spare cell's own delay (about 16 ps) fit in such a path with about
10 ps left. An ``INVx1_ASAP7_75t_L`` driver gives the same length
(25.9 um). The receiver's share grows with the driver's output transition,
which reaches 68 ps at 26 um against 18 ps at the receiver's pin alone. A
leg of 40 um of Manhattan distance would cost 64 ps, and two such legs
128 ps, more than the paths have. The two-pin nets over 10 um long in the
layout of run r19 have a route factor of 0.99 at the median and 1.02 at the
95th percentile, and 1.1 leaves room for the detours of an ECO route
through the finished layout.

A few control paths have less slack. The band port's ``port_valid`` and
``ready_q`` registers, whose data comes from ``band_valid`` through a few
gates, had 19 and 29 ps at SS in release 1.3 (run r25), too little for a
leg to an island. In release 2.0 the valid and ready registers are clocked
later than the data registers (section "Clock tree"), and islands 40 and 45
stand 9.1 and 1.5 um from them. A trial metal change on a copy of the final
database (``make eco-trial``, ``eco/trial_band_port.tcl``) put each
island's ``AND2x2`` between the register's next-state net and its data
input, with the second input on the island's tie-high net, and routed it
with the metal change stage: setup at SS on the extracted wires was +3.1 ps
at ``port_valid`` and +16.3 ps at ``ready_q`` (run r36's record). A fix of
one gate on those paths therefore meets timing. A fix of two gates or more
in ``port_valid``'s cone must be timed first.

.. list-table:: Cost of the spares, with 48 islands
   :header-rows: 1

   * - Item
     - One island
     - All islands
   * - Cells
     - 24
     - 1,152, 2.1% of the placed cells
   * - Cell area
     - 2.916 um2
     - 140.0 um2, 1.4% of the placed cells' area
   * - Leakage at TT, Liberty average
     - 31.3 nW
     - 1.50 uW
   * - Clock, the gate's ``CLK`` pin, 2.27 fF x (0.7 V)\ :sup:`2` x 1.3365 GHz
     - 1.49 uW
     - 71.5 uW, 0.8% of the clock power of run r19

The flip-flops behind a shut gate draw no clock power. The shut gate's own
internal energy adds about 0.2 fJ a cycle (0.26 uW an island), and the wire
of the tree to each gate is not counted. Sign-off's power check on the
workload run gives the 1,152 spare cells 0.03 mW in all (run r26). The
clock tree, with the 48 gates among its sinks, has 67 more buffers than
release 1.2's and draws 9.34 mW against 8.47 mW, but the placement and the
tree's nets changed with the islands too, so not all of that is theirs.
The whole block draws 77.3 mW against 76.7 mW, under the goal of 81.0 mW.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later fix is an ECO on the final database of this release. It may add,
cut and reroute wires and vias on every metal and via layer, M1 to M9. It
must leave the base layers exactly as they are. The base layers are every
layer up to and including the cells' own layers, so no cell, filler or
decap is added, removed, moved or resized.

You map a gate-level change onto the spares as follows:

1. Change the RTL and synthesize it. The equivalence checker, run between
   the release's netlist and the new one, names the registers and outputs
   whose logic differs, and the fix is the logic that feeds them.
2. Write the changed logic in cells of the mix. An input that the function
   does not use goes to the island's tie-low or tie-high net, as the
   function needs, or is joined to another input.
3. Take the cells from the nearest island within the reach bound of the
   changed registers. Cut each input that you use from its tie net and
   connect it to its signal. Cut the outputs of the cells that the fix
   replaces from their loads, and leave the cells in place.
4. For a changed or added register, use the island's flip-flops as described
   in "Ties, scan and clock".
5. Route the changed nets with the router in its incremental mode, and
   extract the layout again.

The change is applied by the metal change stage (``make eco-layout
ECO_CHANGE=FILE``, ``eco/layout.tcl``), which runs a list of connection
commands on a copy of the final database, routes the changed nets again,
extracts the layout, and reports the edits, the changed nets and their wire,
and setup at SS to every register data input on a changed net. It stops on
a router violation. Whether cells kept their masters and places is judged by
the sign-off, not by the stage. The change gets its own sign-off
configuration, with the same limits as the release and its own targets. Its
``[frozen]`` table names this release's final DEF as the start, with
``keep = ["base_layers"]``, so sign-off fails on any cell that was added,
removed, moved or resized. Its ``equiv`` check compares the changed layout
with the resynthesized RTL. The timing, physical and power checks run as
for the release. Release 1.4's change, at commit ``c40af20``, is an example
of each file.

You get this release's final database by rebuilding it from the release
commit with ``make layout``, which repeats the layout byte for byte at the
pinned thread count of eight. The repository keeps no database, since a
rebuild takes a few minutes. Compare the SHA-256 of the rebuilt
``final.def`` with the one in the release run's record before you start.

Compact derivative
------------------

The compact derivative is release 2.0's block in a smaller outline, for a
chip with less room for it. It keeps release 2.0's RTL, ports, pin edges and
pin order, memories, clock structure, spare cells and both speed grades
(748 and 842 ps), and it has a layout of its own; release 2.0's layout is
unchanged. ``make ... OUTLINE=compact`` builds and signs it off, and
``flow/outline_compact.tcl`` holds the settings that it changes. Its views
are in ``views/compact``. This section gives its plan; the layout attempts
and their results are in the run records that the README names.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is computed as in section "Outline", at 60% utilisation.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Synthesized cell and memory area (run r02, section "Outline")
     - 8,204 + 8,395 um2
   * - Core area at 60%, (8,204 + 8,395) / 0.60
     - 27,665 um2
   * - Core height, the square root of 27,665 / 1.2 = 151.83 um, in whole row pairs
     - 151.74 um (281 pairs)
   * - Core width, 1.2 x 151.74 = 182.09 um, to the nearest whole 0.432 um step (421.5, rounded up)
     - 182.304 um (422 steps)
   * - Core
     - 182.304 x 151.74 um, 27,662.8 um2, 60.0%, 1.201:1
   * - Die, with the same 2.16 um margin
     - 186.624 x 156.06 um, 29,124.5 um2, 11.4% less than release 2.0's 32,872.2 um2

Release 2.0's synthesized netlist fills the core to 59.0% (7,916 um2 of
cells). The scan swap adds about 1,160 um2 before placement, and timing
repair, hold buffers, the clock tree and the spare cells about 800 um2
more, so the layout is expected at about 66% as routed (58.8% in release
2.0). The placement rows, cut round the memories' halos, hold 17,553 um2
against 21,208 um2 in release 2.0, so the routed cells fill 56% of them,
against 47%. The floorplan and placement checks take the derivative's
outline: 60% of synthesized cells and memories within 2 points, and at
most 70% placed.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is release 2.0's, so the floorplan keeps its arrangement:
the two accumulator memories at the south edge, facing each other across
the lanes' 16 um channel, with the 13 um solver strip east of them, and the
four input buffer memories on the north edge as two facing pairs with 10 um
channels. The channel, strip and halo widths, and their reasons, are
release 2.0's (table in section "Memories and channels"), since the lanes'
pin access, the solver port's registers and the pairs' write and read
registers are the same. The western pair stands where release 2.0's rules put it, 20 um
west of the middle of the core, and the eastern pair against the core's
east edge, so that the band pin gap between the pairs is 68 um wide.
Orientations are release 2.0's. The multiply array, with its operand
registers in the middle, the window former, classifier and the flush unit
stay unfenced, as in release 2.0, and the placer puts them in the west part
of the core, south of the western input buffer pair.

The smaller core takes 9.7 um off the rows between the eastern input buffer
pair and the accumulators, which release 2.0 had filled to its placement
density. With the eastern pair in release 2.0's place (the first layout of
run r42) these rows stood at the placement density of 0.62 and the global
route left three gcells over capacity at that pair's pin edge. With the
pair against the east edge the empty north-east corner of release 2.0 joins
the rows above the accumulators, which then stand at 0.54, and the global
route has no overflow (run r42). The band input's path to the eastern pair
is 28 um longer, and the pair's inputs keep at least 176 ps of setup at SS
on the final layout's extracted wires (run r43's layout).

.. list-table:: Memory places of the derivative, die coordinates
   :header-rows: 1

   * - Memory
     - Lower left (um)
     - Orientation
     - Release 2.0 (um)
   * - ``g_half[0].u_original``
     - 29.808, 111.888
     - MY
     - 35.424, 121.584
   * - ``g_half[0].u_reconstructed``
     - 56.160, 111.888
     - R0
     - 61.776, 121.584
   * - ``g_half[1].u_original``
     - 140.832, 111.888
     - MY
     - 118.800, 121.584
   * - ``g_half[1].u_reconstructed``
     - 167.184, 111.888
     - R0
     - 145.152, 121.584
   * - ``g_lane[0].u_memory``
     - 88.128, 2.160
     - MY
     - 99.792, 2.160
   * - ``g_lane[1].u_memory``
     - 137.808, 2.160
     - R0
     - 149.472, 2.160

The pins keep release 2.0's edges and, on every edge, release 2.0's order,
pin by pin, as its abstract gives them: the floorplan reads the order from
``views/halyard_alf.lef``. The band pins keep their distance from the
middle of the die, where they lie between the buffer pairs in both
layouts, and the pins of the other edges keep their share
of the edge's length, so that the register port stays in the west 40% of
the south edge, ``clk`` and ``rst_n`` in its middle fifth and the scan pins
in its east 40%. Each pin goes to the nearest track of its layer, at least
two tracks from its neighbour.

The power grid keeps every strap's layer, width, pitch and offset (section
"Power grid"); the M8 and M9 pin straps still cover the whole die. The
clock tree keeps its structure: the root buffer near the middle of the
registers, the skew bound of 40 ps, and the early branches for the band
port's data, its valid and ready registers and the six memories (section
"Clock tree"). The band data registers' window is 20 to 34 ps ahead of the
registers' mean, where release 2.0 has 30 to 45 ps, so that the branch
cannot land over the port register skew limit of 37.4 ps; the valid and
ready registers' window is 10 to 24 ps and the memories' 55 to 85 ps. In
both layouts the clock tree stage stops where a band port register leads
the mean by more than 36 ps. The spare cells keep release 1.3's mix and
count of 48 islands and the 23 um reach bound. The grid of islands at
21.6 um covers a smaller area, so fewer islands stand on it and the
fourth pass places the rest beside the control registers farthest from an
island. An island also stands within 10 um of ``port_valid`` and of
``ready_q``, so that a one-gate metal fix on their paths keeps its setup
(section "Metal-only changes"). The multiply array keeps its operand,
phase and stall loads of at most 16, and its stage repair aim is 468 ps,
1.07 times release 2.0's routed select stage (437.8 ps), so that a stage
that repair leaves at the aim stays within 10% of the fastest.

The placement density stays at 0.62: it bounds the cells' local density,
which sets the local routing demand, and release 2.0 routed cleanly at it.
The smaller outline takes up the empty room that release 2.0's placement
left in its north-west and north-east corners.

.. list-table:: What the derivative changes from release 2.0, and why
   :header-rows: 1

   * - Item
     - Release 2.0
     - Derivative
     - Why
   * - Core, die
     - 193.968 x 161.46 um, 198.288 x 165.78 um
     - 182.304 x 151.74 um, 186.624 x 156.06 um
     - 60% utilisation, as the chip asks
   * - Placement rows (after the memories' halos)
     - 21,208 um2
     - 17,553 um2
     - The outline; the memories and halos keep their area
   * - Memory places
     - As section "Memories and channels"
     - Accumulators and western pair by the same rules from the new edges (5.6 to 11.7 um further west), the eastern pair against the east edge (22.0 um further east); input buffers 9.7 um lower
     - The core's east and north edges move, and the rows above the accumulators need the north-east corner's room (design review row 34)
   * - Band pin gap between the input buffer pairs
     - 40.3 um
     - 68.0 um
     - The eastern pair stands against the east edge
   * - Band data registers' early clock window
     - 30 to 45 ps ahead
     - 20 to 34 ps ahead
     - The window must end under the port register skew limit (design review row 36)
   * - Stage repair aim
     - 485 ps
     - 468 ps
     - Keeps a stage left at the aim within 10% of the select stage (design review row 37)
   * - Islands near ``port_valid`` and ``ready_q``
     - None required (release 2.0's stand 10.3 and 0.5 um away, centre to centre)
     - Within 10 um
     - A one-gate metal fix on their paths (design review row 39)
   * - Rows between the eastern input buffer pair and the accumulator memories
     - 31.4 um
     - 21.7 um
     - The core is 9.7 um less tall; the memories keep their heights
   * - West part of the core, west of the western accumulator's halo
     - 97.6 um wide
     - 85.9 um wide
     - The core is 11.7 um narrower
   * - Pin places
     - Chosen by the pin placer from the logic
     - Release 2.0's order on every edge, scaled to the edge
     - A top can take either layout with the same pin order
   * - Edges: west and east, south
     - 165.78 um, 198.288 um
     - 156.06 um, 186.624 um
     - The outline
   * - Pin straps on M8 and M9
     - 7 and 9 a net
     - 7 and 8 a net
     - Same pitch over a smaller die
   * - Spare islands on the grid
     - 33 of 48
     - Fewer, the rest by the fourth pass
     - Same pitch over a smaller area

The static IR drop rises with the power density, by about 1/0.886 if the
power is unchanged (1.70% in run r36, so about 1.9%, against 3%). The
band, core and solver ports' wires shorten, and the clock tree's insertion
delay shortens a little. The run records of the derivative (runs r42 and
r43) give what the layouts measured.

Earlier releases
----------------

Releases 1.3 and 1.4 are built again from their commits, ``b1a59b1`` and
``c40af20``, and their sign-offs stand: runs r27 and r28 for release 1.3 and
runs r32 and r33 for release 1.4, at 748 and 842 ps.

Release 1.3 placed the spare cell islands in the base layers, with the RTL
of releases 1.1 and 1.2. While a frame waited for its drain, its band port
took a next frame of one segment whole and two beats of the frame after it.
Its port start set ``ERRORS.TAG_MISMATCH`` and sent both ports seeking again
when the tags stood two apart. After a reset of ``clk`` alone, with the
sources going on in order, its ports found one frame again only for frames
of at least three band segments.

Release 1.4 is release 1.3's layout with the change of section "Port start"
made in metal alone, on release 1.3's final database as make rebuilds it. Its
RTL was release 1.3's with the band input's stop and the two-apart rule
added, and with the next state of the port start's error register tied to
0, so the register stayed in the layout and the OR of its bit into
``ERRORS.TAG_MISMATCH`` remained. The change took six logic gates from
islands 11 and 35 and a tie-low net of island 7, and no flip-flop. It
rewired 18 nets and added 78.5 um of wire (run r31's record). Release 1.4
behaves at its ports as release 2.0 does.

Release 2.0 writes release 1.4's change into the RTL and removes what it
left constant or unloaded: the port start's error register, its
``core_behind`` comparison and the OR. The equivalence tool proves release
2.0's RTL equal to release 1.4's changed RTL at every output (test plan,
section "Release 2.0 against release 1.4"). The cell counts in the table are those of each unit
synthesized alone with its clock. Synthesis restructures a unit around a
change, so the counts move by more than the change itself.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
     - Release 2.0
   * - Base layers
     - With the spare cell islands
     - Release 1.3's
     - New, with a new clock tree and the islands placed again
   * - Band port stop in the next frame's last segment
     - None
     - Made in metal
     - In the RTL
   * - Tags two apart at the comparison
     - Both ports seek again, ``TAG_MISMATCH`` set
     - The core port seeks again, no error bit
     - As release 1.4
   * - The port start's error register
     - Set by tags two apart
     - Held at 0
     - Removed
   * - ``ERRORS.TAG_MISMATCH`` set by
     - The port start's comparison and the drain's
     - The drain's comparison
     - The drain's comparison
   * - Port start, cells and flip-flops
     - 230, 37
     - 229, 37
     - 228, 36
   * - Band input, cells and flip-flops
     - 1,832, 632
     - 1,802, 632
     - 1,802, 632

Release 1.4's change script and its spare cells belong to release 1.3's
base layers and do not apply to release 2.0's layout. A later metal change
starts from release 2.0's final database (section "Metal-only changes").

Port budgets
------------

The budgets are the time that each port leaves outside the block, counted
from the clock edge as it arrives on average at the block's own registers.
They are absolute delays and do not scale with the period: the seam router's
wire across the die is no faster in the 748 ps grade, so the inside shares
below are those of 748 ps, with 842 ps in parentheses.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside the block, ``func``
     - Inside the block
   * - ``band_*``
     - North
     - ``clk``
     - 547 ps
     - 201 ps, 27% of the period (295 ps at 842 ps)
   * - ``core_*``
     - West
     - ``clk``
     - 340 ps
     - 408 ps (502 ps)
   * - ``sol_*``
     - East
     - ``clk``
     - 380 ps
     - 368 ps (462 ps)
   * - ``csr_*``
     - South
     - ``cfg_clk``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_*``
     - South
     - ``clk``, and ``cfg_clk`` for chain 15
     - A quarter period, since they carry nothing
     - The rest
   * - ``rst_n``, ``cfg_rst_n``
     - South
     - ``cfg_clk``
     - 2.5 ns, in both modes
     - Bounded to each handshake output, as below

The scan ports take a quarter of the period, 187 ps at 748 ps (210 ps at
842 ps). In ``shift`` mode every port has 2.5 ns of the 10 ns period outside the
block, because the tester drives them all at 100 MHz. ``scan_en`` is timed in
``shift`` mode alone, where it is free, on both clocks, so its fall after the
last shift edge, its level through the capture edge and its rise before the
next shift edge are checked at every scan flip-flop and every clock gate's
test enable, at SS and FF; ``func`` mode holds it at 0. The inside share loses
the 25 ps setup uncertainty as well. Every input is taken into a register at
its port, with these exceptions. ``sol_ready`` loads the solver output
register directly. ``band_valid`` also reaches the band port's ready register
through the logic that stops the port at a frame end while it seeks (section
"Port start"). ``core_valid`` and the core beat's ``FRAME_LAST`` bit also
reach the core port's ready and hold registers and the port start's state
and count of dropped frames, because the core port recognizes its
``FRAME_LAST`` beat at the pins. Every output comes from a register, the
handshake outputs through an AND with a reset pin.

The constraints set each port's maximum input or output delay to its budget
and the minimum to 0, so hold is checked with no delay outside. The delays
count from the mean arrival. Before the clock tree they refer to the ideal
clock, and once the tree is built the constraints are read again and refer
to the register whose clock arrives nearest the mean, at every corner. The
limits file holds the same budgets by port prefix and mode, and the sign-off
command checks that the constraints give them, times setup and hold at every
corner and mode with them, and limits the skew of the port registers. The
tables "Port delays as signed off", "Register that the port delays count
from" and "Worst output port slack" give what the sign-off run applied and
found.

A reset falls at the handshake outputs at once, through an AND at each, and
reaches the logic through a synchronizer whose third stage takes the fall at
the first edge of its clock after it; the logic is in reset from the edge
after that, and discards a beat taken there. So the output must reach its pin
its port's budget before that edge even when the fall just meets the first
one: the path from the reset pin to the output may be longer than the path
into the third stage by the period less the budget and the 25 ps setup
uncertainty, and no more. The reset constraints bound the first path from the
pin and credit the second with 30 ps, the least clear-to-output delay of the
synchronizer's first stages at FF in any threshold flavour:

.. list-table::
   :header-rows: 1

   * - Output
     - Resets
     - Bound from the pin, 748 ps
     - 842 ps
   * - ``band_ready``
     - ``rst_n``
     - 206 ps
     - 300 ps
   * - ``core_ready``
     - ``rst_n``
     - 413 ps
     - 507 ps
   * - ``sol_valid``
     - ``rst_n``
     - 373 ps
     - 467 ps
   * - ``csr_ack``
     - ``rst_n``, ``cfg_rst_n``
     - 2,505 ps
     - 2,505 ps

The credit holds where the path into the third stage and that stage's setup
time together exceed 30 ps by at least as much as the stage's clock arrives
after the mean. The sign-off times the bounds at SS and FF; ``make
reset-margins`` measures the whole margin of each output on the routed
layout, the path into the third stage included, which the sign-off's timer
leaves out. In ``shift`` mode ``scan_mode`` holds the synchronized resets off,
and the outputs keep a 5 ns bound from the pins. Every other path from the
resets ends at a synchronizer's asynchronous clear, and is bounded to 5 ns
from the ``cfg_clk`` edge with its hold unchecked.

The reset budget and bounds are a second constraints file, read after the
block's. Synthesis and the layout stages up to the finish read the block's
alone, so both layouts are built as they were signed off before the bounds
were set, and the layout's ECO stage reads both and repairs the rest: on
each layout it resized the inverter on ``rst_n``'s path to ``band_ready``
and placed hold buffers again (runs r50 and r51).

Every port end keeps at least 7 ps of hold at FF, the allowance that the
integration guide gives for hold reading worse in a top's flat timing. The
layout's ECO reads the constraints again on the extracted wires and aims its
hold repair at 9.2 ps, because with both corners loaded it counts the port
budgets from the register nearest the mean at both corners, and sign-off,
one corner at a time, from the one nearest the fast corner's mean, which put
band and core inputs up to 2.1 ps lower (run r24).
