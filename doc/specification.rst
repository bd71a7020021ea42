Halyard-ALF specification
=========================

Halyard-ALF recomputes the luma adaptive loop filter (ALF) statistics along
the seams of a 4x4 tile grid and merges them with the sums that the 16
encoder cores found inside their own tiles. It is one flat ASAP7 block,
``halyard_alf``, clocked at 1.188 GHz (842 ps), eight times the 148.5 MHz
pixel clock, with a 200 MHz register clock. Ports, beat formats, registers
and resets are in the interface description. This page defines the
statistics, the units that form them, and the floorplan and clocking.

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
     - End-of-frame markers, port holds, drain start and end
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
segment's beats from its port register, a cycle behind the pins, so while it
seeks its ready is low whenever the beat that the next edge could take may be
the frame's last. Near the end of a frame's last segment it then takes at
most one beat every two cycles, and never a beat of the next frame. A
waiting port reads the tag from the beat held in its port register, which
the source must keep offering until it is taken. Discarded beats never
enter the skid buffers, so they set no ``BUSY`` and no error bit.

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

At 12 columns a segment's 60 blocks take 7,680 cycles, 6.47 us, while the
seam router delivers 1,280 new band samples, counting each band row once.
That is about 198 Msample/s of band samples, against the 138 Msample/s of an
8K120 frame's seam bands, and 148.5 Msample/s through the array. The workload
run of the testbench prints the accepted rate as
``FIGURE band_msamples_per_s``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 842 ps
     - The datapath, the memories, the register file and the ``clk`` half of the bridge
   * - ``cfg_clk``
     - 5 ns
     - The ``cfg_clk`` half of the bridge

The bridge carries a request level from ``cfg_clk`` to ``clk`` and an
acknowledge level back, each through a two-stage synchronizer. The address,
write flag and data are held stable by the request and sampled only after
the synchronized level rises, and the read data is held while the
acknowledge is high. ``rst_n`` resets the ``clk`` domain through its
synchronizer. ``rst_n`` and ``cfg_rst_n`` together reset both halves of the
bridge, each through a synchronizer of its own domain. A reset synchronizer
has two stages with an asynchronous clear and a third plain register, so the
logic behind it sees a reset that changes only on a clock edge, while the
handshake outputs are ANDed with the reset pins themselves and fall at once.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 842 ps, ``cfg_clk`` 5 ns
     - ``scan_en`` and ``scan_mode`` at 0
   * - ``shift``
     - ``clk`` and ``cfg_clk`` at 10 ns
     - ``scan_en`` and ``scan_mode`` at 1

Capture is timed as ``func``. Scan insertion builds 16 chains, none of which
crosses between the two clock domains or ends on the first stage of a
synchronizer. ASAP7 has no scan flip-flop with an asynchronous reset, so the
datapath uses synchronous resets and only the first two stages of each reset
synchronizer have asynchronous ones. ``scan_mode`` holds the synchronized resets off, so that the chains alone set
every register in test. The
clock gates' test enable is ``scan_en``.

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
left edge on M4. They have only a typical timing view, which is derated by
10%. The project's simulation models write the new word, where the kit's
model ORs it into the old one.

Floorplan
---------

The two accumulator memories face each other in the east half, the eastern
one in R0 with its pins to the west and the western one mirrored (MY) with
its pins to the east, and the two lanes sit in the channel between them. A
strip along the east edge holds the solver output registers and pins. The
flush registers and the lanes' word selects sit west of the western memory,
so that only the selected 135 bits a lane cross it, on M5 to M7.

The input buffer memories sit in the north as two facing pairs, one pair per
half, with the write and read registers in each pair's channel. The band pins
lie on the north edge between the pairs, with their input registers below.
The window former and classifier sit south of the input buffer, and the
multiply array fills the centre, with the operand registers in its middle.
The core sums pins are on the west edge, and the register port, clocks,
resets and scan pins on the south edge, with the register bridge in the
south-west. Signal routing uses M1 to M7, and the power grid has its top
straps on M8 and M9, which are also the block's supply pins.
