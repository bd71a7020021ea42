Halyard-ALF integration guide
=============================

Halyard-ALF is one flat ASAP7 macro, ``halyard_alf``, of 198.288 x 165.78 um.
It takes seam bands on its north edge and the cores' sums on its west edge,
and drains merged statistics to the solver on its east edge. The register
port, clocks, resets and scan pins are on its south edge. It runs on ``clk``
at 748 ps (1.3365 GHz), or at 842 ps (1.188 GHz) in the slower grade, and on
a register clock ``cfg_clk`` at 5 ns, asynchronous to each other, from one
supply pair, VDD and VSS. This guide tells you how to place,
power, clock and constrain the block, and how to bring it up and test it.
What is seen at the ports and registers is defined in the interface
description, and the figures measured on the layout are in the page
"Physical figures", which names the run that each comes from.

This guide describes release 2.0, which has the function of release 1.4 on
a new layout. Its outline, pins, memory places, supplies, clocks and budgets
are those of releases 1.3 and 1.4, and section "Release 2.0" lists what you
must take and time again.

Views
-----

``make handoff`` builds the views from the final layout in ``build/flow``
and writes them to ``build/handoff``. ``make handoff-views`` copies the
abstract and the four timing models into ``views/``, and ``make
handoff-check`` checks their contents and compares each model's port timing
with that of the flat layout in the model's own mode. It also fails where
the register arrivals in the integration constraints lie more than 5 ps from
those of the routed layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``halyard_alf.gds``
     - The block's layout with the kit's cells merged in. The memories are black boxes, to be replaced by their own layouts.
   * - Abstract
     - ``halyard_alf.lef``
     - Outline, pins, supply pins and the obstructions of M1 to M7, for placement and routing of your design
   * - Timing models, ``func``
     - ``halyard_alf_SS.lib``, ``halyard_alf_FF.lib``
     - The block's port timing at the slow and the fast corner in ``func`` mode, with the die area and the leakage at that corner
   * - Timing models, ``shift``
     - ``halyard_alf_shift_SS.lib``, ``halyard_alf_shift_FF.lib``
     - The same in ``shift`` mode, for timing scan shift across the block
   * - Routed netlist
     - ``halyard_alf.v``
     - Gate-level netlist of the final layout, without fill and tap cells, with the 48 islands of spare cells (``spare_NN_KIND_K``) that the specification's section "Spare cells" describes
   * - Parasitics
     - ``halyard_alf_SS.spef``, ``halyard_alf_FF.spef``
     - Extracted wires of the final layout, with the kit's via resistance, for flat timing of your design with the netlist
   * - Constraints
     - ``constraints/halyard_alf_integration.sdc``
     - The block's clocks, port budgets and exceptions, stated against its pins

The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C), both with 5%
on-chip variation. ASAP7 has one set of extraction rules, so the FF file is a
copy of the SS file.

Release 2.0
-----------

Release 2.0 is laid out again on new base layers, with a new clock tree and
the spare cell islands placed again. Its outline, pins, supply straps and
memory places are those of releases 1.3 and 1.4, so a top needs no
floorplan change. Everything else that you took from the block's layout is
new.

.. list-table::
   :header-rows: 1

   * - Item
     - Against release 1.3
     - Against release 1.4
   * - Outline, pins, supply straps, memory places
     - Unchanged
     - Unchanged
   * - Port budgets, clocks, modes and resets
     - Unchanged
     - Unchanged
   * - GDS, abstract, routed netlist, SPEF and timing models
     - New
     - New
   * - Clock arrival at the block's registers, port register skew
     - Changed, since the clock tree is new
     - Changed, since the clock tree is new
   * - Register arrivals in the integration constraints
     - Renewed for the new tree
     - Renewed for the new tree
   * - Band port stop and tag rule after a reset of ``clk``
     - Changed, see below
     - Unchanged
   * - Sources of ``ERRORS.TAG_MISMATCH``
     - The drain's tag comparison alone, no longer the port start's
     - Unchanged at the registers
   * - Scan chains
     - Stitched again on the new placement
     - Stitched again on the new placement

Take every view of release 2.0 and time the block again in your design.
Between releases 1.3 and 1.4 only the 18 nets of the metal change moved.
Here the placement, the clock tree and the routing are all new, so every
port's timing has changed, and you must balance your clock tree again to the
block's new clock arrival. Read release 2.0's integration constraints, whose
register arrivals are those of the new tree. The scan chains follow the new
clock tree and the design has one flip-flop fewer, so their order and
lengths can differ from release 1.3's (table "Scan chains").

The figures below move with the layout. The page "Physical figures" gives
the rest of release 2.0's, from run r36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run r26), kept by release 1.4
     - Release 2.0
   * - Mean ``clk`` arrival at SS, TT and FF
     - 216.1, 166.7 and 140.8 ps
     - 195.4, 150.5 and 126.9 ps (run r36)
   * - Band port registers clocked ahead of the mean, at SS
     - Up to 36.5 ps
     - Up to 31.4 ps (run r36)
   * - Port register skew, at most 37.4 ps at 748 ps
     - 36.5 ps
     - 31.4 ps at SS, 25.2 ps at TT, 22.9 ps at FF (run r36)
   * - Worst port end hold at FF, at least 7 ps
     - +8.1 ps (band input)
     - +10.7 ps (band input, run r36)
   * - Static IR drop on VDD, share of the 21 mV limit
     - 61%
     - 57% (11.9 mV, run r36)

Release 2.0 has the function of release 1.4. Against release 1.3 two things
change at the ports, both in the interface description:

* While a frame waits for its drain, the band port stops after the first
  one to three beats of the next frame's last segment and takes the rest
  when the drain ends. Only a next frame of one segment meets this stop.
  Release 1.3 took that segment whole and two beats of the frame after it.
* After a reset of ``clk`` alone, with the seam router and the cores going
  on in order, the ports find one frame again for frames of any length.
  Tags two apart at the ports' comparison send the core port seeking and set
  no error bit. Release 1.3 needed frames of at least three band segments,
  or sources that start again at one frame's first beat.

``ERRORS.TAG_MISMATCH`` is set only when the band and core tags of a frame
differ at the start of its drain. In release 1.3 the port start's
comparison also set it, for tags two apart. Release 1.4 held that source at
0 in metal but kept its register, and release 2.0 has removed the register
and its logic, so software reads the bit as on release 1.4.

A metal-only fix made for release 1.4 does not carry over, since it used
spare cells of release 1.3's base layers. Release 2.0's islands stand in new
places (specification, section "Spare cells").

Compact derivative
------------------

The compact derivative is release 2.0's block in a smaller outline, for a
design with less room for it: 186.624 x 156.06 um (29,124.5 um2) against
198.288 x 165.78 um (32,872.2 um2). It has release 2.0's RTL, ports,
function, register map, clocks, resets, modes, port budgets and both speed
grades, and a layout of its own. Its pins lie on the same edges in the same
order, pin by pin, so a top that has routed to release 2.0 keeps its
topology, but every pin's place is new.

.. list-table::
   :header-rows: 1

   * - Item
     - Against release 2.0
   * - Die, core
     - 186.624 x 156.06 um, core 182.304 x 151.74 um, same 2.16 um margin
   * - Pin edges, layers and order along each edge
     - Unchanged
   * - Pin places
     - North (band port): each pin 5.832 um further west, the same distance from the die's middle. South, west and east: each pin at the same share of its edge's length, on the nearest track
   * - Supply pins
     - The same straps, layers, widths, pitches and offsets over the smaller die: 7 M8 and 8 M9 straps of VDD, 7 and 9 of VSS
   * - Memory places
     - New; the eastern input buffer pair stands against the east edge (specification, "Compact derivative")
   * - Port budgets, clocks, modes and resets
     - Unchanged
   * - GDS, abstract, routed netlist, SPEF and timing models
     - Its own, in ``views/compact`` and ``build/compact/handoff``
   * - Clock arrival at the block's registers
     - Its own, see below
   * - Spare cell islands
     - 48 islands of release 1.3's mix, placed again

.. list-table:: Signal pins of the derivative by port, spans along the edge (um)
   :header-rows: 1

   * - Edge
     - Port
     - Release 2.0
     - Derivative
   * - North
     - ``band_data``, ``band_valid``, ``band_ready``
     - 80.940 to 101.772
     - 75.084 to 95.964
   * - West
     - ``core_data``, ``core_valid``, ``core_ready``
     - 0.780 to 72.300
     - 0.732 to 68.124
   * - East
     - ``sol_data``, ``sol_valid``, ``sol_ready``
     - 8.460 to 106.956
     - 7.980 to 100.668
   * - South
     - ``csr_*``, ``cfg_clk``, ``cfg_rst_n``
     - 0.780 to 79.308
     - 0.732 to 74.652
   * - South
     - ``clk``, ``rst_n``
     - 79.404 to 79.500
     - 74.748 to 74.844
   * - South
     - ``scan_*``
     - 119.052 to 197.484
     - 112.044 to 185.868

The register port's last pin, ``csr_wdata``, stands at 74.652 um, 0.002 um
past 40% of the south edge, since it goes to its nearest track; release
2.0's stood 0.006 um inside it.

Telling the views apart
~~~~~~~~~~~~~~~~~~~~~~~

Both layouts name their cell ``halyard_alf``, so read the views of one
folder only: ``views/`` for release 2.0 and ``views/compact/`` for the
derivative. You can tell them by the abstract's ``SIZE`` (186.624 BY 156.06
for the derivative) and by the models' ``area`` (29124.5414 against
32872.1846). Build the derivative's GDS, routed netlist and SPEF with
``make handoff OUTLINE=compact``. Before you read
``constraints/halyard_alf_integration.sdc`` for the derivative, set the
global variable ``halyard_alf_layout`` to ``compact``, so that the budgets
count from the derivative's register arrival. Without it the file takes
release 2.0's arrivals, which lie 8.7 ps earlier at SS and 6.3 ps earlier
at FF, and every port budget would be off by that much.

.. list-table:: Register arrival of the derivative's clocks
   :header-rows: 1

   * - Corner
     - ``clk`` late, early (ps)
     - ``cfg_clk`` late, early (ps)
   * - SS
     - 220.2, 183.5 (release 2.0: 211.5, 179.3)
     - 54.0, 45.8 (release 2.0: 53.5, 45.3)
   * - FF
     - 141.9, 122.6 (release 2.0: 137.6, 116.2)
     - 35.7, 30.7 (release 2.0: 35.3, 30.3)

The figures below move with the layout. The page "Physical figures of the
compact derivative" gives the rest, from run r43.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r36)
     - Compact derivative (run r43)
   * - Mean ``clk`` arrival at SS, TT and FF
     - 195.4, 150.5 and 126.9 ps
     - 201.9, 155.6 and 132.3 ps
   * - Port register skew, at most 37.4 ps at 748 ps
     - 31.4 ps at SS, 25.2 ps at TT, 22.9 ps at FF
     - 30.9 ps at SS, 25.4 ps at TT, 23.0 ps at FF
   * - Worst port end hold at FF, at least 7 ps
     - +10.7 ps (band input)
     - +9.8 ps (register port input)
   * - Static IR drop, share of the 21 mV limit
     - 57% (VDD, 11.9 mV)
     - 55% (VDD, 11.5 mV), 54% (VSS, 11.4 mV)

What you must time again
~~~~~~~~~~~~~~~~~~~~~~~~

Take every view of the derivative and time the block again in your design,
as for a new release: the placement, clock tree and routing are all its
own, so every port's timing and the clock arrival have changed. Balance
your clock tree to the derivative's arrival, route to its pin places,
connect its supply straps, and place the memories' own layouts at the
derivative's memory places when you merge the GDS. The scan chains are
stitched on the derivative's placement, so their order and lengths can
differ from release 2.0's. A metal-only fix of release 2.0 does not carry
over, since the derivative's islands stand in other places.

Placing the block
-----------------

The block was designed and signed off in R0, and the edges below are those
of R0. The band port is on the north edge, the core sums port on the west,
the solver port on the east, and the register port, clocks, resets and scan
pins on the south. The pins lie on the die edge, on M5 on the north and
south edges and on M4 on the west and east edges. Their order along an edge
follows placement, not the bit index, so take their places from the LEF. The
table "Signal pins by edge" gives each port's span.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget outside the block, ``func``
   * - North
     - ``band_valid``, ``band_data``
     - in
     - 1, 128
     - ``clk``
     - 547 ps
   * - North
     - ``band_ready``
     - out
     - 1
     - ``clk``
     - 547 ps
   * - West
     - ``core_valid``, ``core_data``
     - in
     - 1, 64
     - ``clk``
     - 340 ps
   * - West
     - ``core_ready``
     - out
     - 1
     - ``clk``
     - 340 ps
   * - East
     - ``sol_valid``, ``sol_data``
     - out
     - 1, 256
     - ``clk``
     - 380 ps
   * - East
     - ``sol_ready``
     - in
     - 1
     - ``clk``
     - 380 ps
   * - South
     - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 8, 32
     - ``cfg_clk``
     - 2.5 ns
   * - South
     - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - ``cfg_clk``
     - 2.5 ns
   * - South
     - ``clk``, ``cfg_clk``
     - in
     - 1, 1
     - (clocks)
     - Clock pins
   * - South
     - ``rst_n``, ``cfg_rst_n``
     - in
     - 1, 1
     - ``cfg_clk``, asynchronous
     - 2.5 ns; the handshake outputs' fall bounded from the pins (below)
   * - South
     - ``scan_en``
     - in
     - 1
     - ``clk`` and ``cfg_clk`` in ``shift``
     - 2.5 ns in ``shift``; held at 0 in ``func``
   * - South
     - ``scan_mode``
     - in
     - 1
     - static
     - Held constant in each mode
   * - South
     - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``cfg_clk`` for bit 15
     - A quarter of the ``clk`` period in whole picoseconds, 187 ps at
       748 ps and 210 ps at 842 ps (2.5 ns in ``shift``)

The block routes its signals on M1 to M7 over its whole area and carries its
supply straps on M8 and M9. Keep your cells out of its outline. The abstract
obstructs M1 to M7 over the whole die and holds nothing on M8 and M9 but the
supply straps, which are pins. Your router can cross the block on M8 and M9
between the straps, but such wires lie over the block's M7 signal wires,
whose timing was signed off without them. Its outline includes a 2.16 um margin without cells
between the die edge and the rows. Leave your own routing room along each
edge for the wires to the pins, above all along the north edge, where the
130 band pins lie between the two input buffer pairs, and along the east
edge, which carries 258 solver pins.

Supplies
--------

The supply pins are the block's top straps, each 1.6 um wide at 21.6 um
pitch per net, with VDD and VSS alternating: nine vertical M9 straps per net,
and seven (VDD) or eight (VSS) horizontal M8 straps (table "Supply pins").
Connect your grid to every M9 strap of both nets. The block's IR drop check
assumes an ideal supply at each of its M9 straps.

The block's own static IR drop, from those straps to its cells, is limited
to 3% of 0.7 V (21 mV) on each rail. The drop of your grid up to the straps
adds to it, so your grid must keep its own drop within your chip's budget
less the block's 3%. The table "Static IR drop" gives the worst drop and its
share of the limit for the current run. The memories' power in that analysis is assumed (3 mW for each
``fakeram_256x64`` and 8 mW for each ``fakeram7_256x256``), so the drop is
an estimate, and you should check it again with the memories' own power.

Clocks
------

``clk`` and ``cfg_clk`` each drive one buffered tree inside the block. The
clock reaches the block's registers a set time after the clock pin: the
table "Mean clock arrival and port register skew" gives the mean arrival at
each corner, and the table "Insertion delay on the routed layout" the earliest
and latest sinks. Balance your clock tree so that the block's clock pin is
reached this much earlier than your registers that exchange data with the
block. The memories and the band port's registers inside are clocked ahead
of the block's other registers, from early branches of the tree's root,
which is part of the block's design and needs nothing from you.

Port budgets
~~~~~~~~~~~~

Each budget is the time that a port leaves outside the block, counted from
the clock edge as it arrives at the block's registers. For an input it is
the latest time after that edge at which the data may arrive at the pin, and
for an output the time that the data may take from the pin to your register.
The minimum delay outside is 0, so the block's inputs may change at the clock
edge as it reaches the block's registers, and its outputs change no earlier
than that edge. Every input is taken into a register at its port, with these
exceptions. ``sol_ready`` loads the solver output register directly.
``band_valid`` also reaches the band port's ready register through the logic
that stops the port at a frame end while it seeks. ``core_valid`` and
``core_data`` bit 60 (``FRAME_LAST``) also reach the core port's ready and
hold registers and the logic that starts the port after ``rst_n``, because
the core port recognizes its ``FRAME_LAST`` beat at the pins. Every output
comes from a register, the handshake outputs through an AND with a reset pin.

``constraints/halyard_alf_integration.sdc`` states the same budgets against
the block's pins, with the block's register arrival added, for timing the
block's models in your design. It also holds the block's exceptions: the
paths between ``clk`` and ``cfg_clk`` are bounded to one ``clk`` period with
their hold checks cut, since both crossings go through two-stage
synchronizers, and the reset pins are bounded to 5 ns from the ``cfg_clk``
edge with their hold checks cut. It times the 748 ps grade by default. To time the 842 ps grade, set the
global variable ``halyard_alf_period`` to 842 before you read it. Both grades
take the same models, register arrivals and absolute budgets.

Every port end keeps at least 7 ps of hold at FF against these budgets, so
that hold in your flat timing may read up to 6 ps worse than the block's own
and still be met.

The reset pins have the register port's 2.5 ns on ``cfg_clk``, in both
modes. A reset's fall reaches the handshake outputs through an AND gate,
before the logic behind each port is in reset, so no port takes a beat that
the block then discards. The block's sign-off bounds the delay from the reset
pins to each output so that it is low its port's budget before the first
``clk`` edge at which that logic is in reset (specification, section "Port
budgets"): 206 ps to ``band_ready``, 413 ps to ``core_ready`` and 373 ps to
``sol_valid`` from ``rst_n``, and 2,505 ps to ``csr_ack`` from either reset,
at 748 ps (300, 507 and 467 ps at 842 ps). The integration constraints hold
the same bounds on the models' arcs. Route both reset pins with ordinary
asynchronous-reset care: the 2.5 ns budget is all that the bounds take from
you.

Timing models and their limits
------------------------------

The Liberty models are written from the routed layout with its extracted
wires and the integration constraints, one corner and one mode at a time.
Load one model of the block in each timing session. Their delay
arcs carry no on-chip variation derate and take yours (5% in the integration
constraints), while their setup, hold and recovery checks already hold the
block's 5% derates. Early delays stand in the timing groups that carry an
``sdf_cond``, beside the late ones, so read both. For flat timing, read the
routed netlist with its SPEF instead, and the integration constraints derate
the memories by 10% as the block's sign-off did. Note these limits:

* The memories have only a typical timing view, derated by 10% for both
  corners, so every figure on a path through a memory is an estimate. This
  covers the input buffer reads, the accumulator read-modify-write and the
  drain to the solver port.
* One set of extraction rules serves every corner.
* The hold slack inside the block is thin at FF (table "Worst slack"), and
  flat timing in your design can read a few ps worse than the block's own.
* The kit's clock gate views put a condition on the clock arc under which
  OpenSTA passes no edge through a gate whose test enable is held at 1. In
  ``shift`` mode this leaves the registers behind the block's clock gates
  untimed, nearly half of all its registers. The models are written from
  copies of the kit's sequential libraries without that condition, as the
  block's sign-off times them, and ``make handoff`` stops if any register
  clock pin has no clock arrival. For flat timing of the block in ``shift``
  mode, read the same copies (``build/handoff/kit``).

Resets
------

Each reset acts on the handshake outputs as soon as its pin falls, and on the
logic through a synchronizer in each domain that it reaches. The interface
description, section "Resets", defines them in full.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it alone does
   * - ``rst_n``
     - 10 ns, with both clocks running
     - Clears the ``clk`` domain, the register file and the bridge, loses any frame in progress, clears the accumulator memories for 250 cycles, and stops both input ports until the next start write
   * - ``cfg_rst_n``
     - 10 ns, with both clocks running
     - Clears the register bridge alone. An access in flight is dropped, and the statistics are not touched.

At power-up, assert both resets together, hold them for at least 10 ns with
both clocks running, and release them. Register accesses wait until the
accumulator memories are cleared.

Bring-up and recovery
---------------------

After every ``rst_n`` the input ports are stopped, and your host starts them.
The sequence is given in the interface description, section "Starting the
ports": clear ``ERRORS.RESET``, write the geometry and ``CONTROL.APPLY``,
then write ``CONTROL.START`` alone and check ``STATUS.STARTED``. At
bring-up, when neither source has sent a beat since the reset, set
``CONTROL.NO_SEEK`` in the start write.

After a reset of ``clk`` alone, in traffic, run the same sequence without
``NO_SEEK``. The frame in progress is lost, and each port then seeks a frame
boundary that it can prove, and the two ports agree on a frame by its tag.
The seam router and the cores can go on sending in order. If ``rst_n`` falls
again after you have issued the start write and before you have read
``STATUS`` with ``BAND_SEEKING`` and ``CORE_SEEKING`` both 0, both sources
must start again at the first beat of one frame (interface description,
section "Resets"). The solver must count a frame only once its ``FRAME_LAST``
beat is taken (interface description, section "Solver port at a reset").
After a ``cfg_rst_n`` alone, repeat the register access that it caught, since
a write in flight may or may not have taken effect. The ports and the
statistics go on undisturbed.

Scan and test
-------------

The block has full scan in 16 chains and two modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 748 ps (or 842 ps), ``cfg_clk`` 5 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``cfg_clk`` at 10 ns (100 MHz)

Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``cfg_clk``, and each
runs from ``scan_in[N]`` to ``scan_out[N]``. The table "Scan chains" gives
each chain's length. The scan flip-flops have only an inverted output, so
the data at ``scan_out[N]`` is inverted once for every flip-flop of the
chain. ``scan_mode`` holds the synchronized resets off, so the chains alone
set every register, and the clock gates' test enable is ``scan_en``. The
chains hold the 96 spare flip-flops too, whose own clock gates are open in
``shift`` mode and shut in ``func`` mode. Hold
``rst_n`` and ``cfg_rst_n`` high in test. The two asynchronous stages of
each of the three reset synchronizers are not on any chain. Capture at the
tester's 100 MHz is timed in ``shift`` mode, where ``scan_en`` is free, and
at speed as ``func``.

A scan shift simulation of the placed netlist shifts through every chain.
No test patterns are delivered, and fault coverage has not been measured.

Timing scan shift
~~~~~~~~~~~~~~~~~

To time scan shift across the block, run a session of its own for each
corner in ``shift`` mode, and read the block's shift model of that corner
instead of its ``func`` model:

.. list-table::
   :header-rows: 1

   * - Corner
     - Model
   * - SS
     - ``views/halyard_alf_shift_SS.lib``
   * - FF
     - ``views/halyard_alf_shift_FF.lib``

Set the global variables ``halyard_alf_mode`` to ``shift`` and
``halyard_alf_corner`` to ``SS`` or ``FF`` before you read
``constraints/halyard_alf_integration.sdc``. It then creates ``clk`` and
``cfg_clk`` at 10 ns (100 MHz) on the block's clock pins, sets case analysis
of 1 on ``scan_mode``, leaves ``scan_en`` free, and gives every port a budget
of 2.5 ns outside the block, counted from the register arrival as in
``func``. If your own constraints create the clocks, keep those periods and
the case value, and drive ``scan_in``, ``scan_en`` and take ``scan_out``
within 2.5 ns.

Chains 0 to 14 are timed against ``clk`` and chain 15 against ``cfg_clk``.
``scan_en`` reaches the scan flip-flops and clock gates of both clocks, so it
has its budget on both, and the shift models carry its setup and hold arcs
against each. This times scan test at 100 MHz: ``scan_en`` falls after the
last shift edge and must reach every scan flip-flop and every clock gate's
test enable before the capture edge, stay low through it, and rise again
before the next shift edge. Drive it from your tester or test controller
within 2.5 ns of the clock edge, and time it with the shift models, which
also time the capture paths at 100 MHz. At 100 MHz setup has several ns to
spare, so hold at FF is the check that matters in ``shift``. Time at-speed
capture, if you add it, with the ``func`` models.

Known limits
------------

* The block is signed off only for the layout and run that the project
  overview names in its section "Status". Take the views from that layout.
* Figures on paths through the memories, the power and the IR drop rest on
  the memories' typical views and assumed power, and are estimates.
* A reset of ``clk`` alone loses the frame in progress. The ports find the
  next whole frame of both streams again, as "Bring-up and recovery"
  describes. Release 1.3 does so only where frames have at least three band
  segments or the sources start again at one frame's first beat. After a
  second ``rst_n`` during the ports' first seek, every release needs the
  sources to start again at one frame's first beat.
* A reset pulse shorter than the interface's minimum can leave the register
  bridge's halves out of step, so that a stale acknowledge completes a later
  access with the data of an earlier one. Hold each reset for at least
  10 ns with both clocks running.
* The kit has no antenna rules, and its design rule deck is the flow's own.
  The layout breaks some of the kit's rules as every stock block does, and
  LVS traces the metal to the cells' pins without extracting devices.
* The memories have no layout in the kit and stand in the GDS as black boxes.
* The equivalence check of the placed netlist has been shown to find a fault
  at the reset gate and in the accumulators' clearing counter. An inverted
  sum bit in an accumulator lane adder or a multiply column ended without an
  answer.
