r02: legal placement at 12 columns
==================================

Built from commit ``e8d5340`` (RTL at ``COLUMNS = 12``) with ``make place``,
which runs synthesis, floorplan, scan swap, power grid, global placement,
register cloning, scan stitching and legal placement, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area (memories aside)
     - 8,204 um2
   * - Memory area
     - 8,395 um2
   * - Core, die
     - 193.97 x 161.46 um, 198.29 x 165.78 um
   * - Utilization
     - 53.0% from synthesis, 57.8% as placed
   * - Placed cells (taps and memories aside)
     - 52,075
   * - Global placement time
     - 17.4 s
   * - Worst setup slack at SS after global placement, after legalization
     - +55.9 ps, +61.0 ps (ideal clocks, estimated wires)
   * - Worst hold slack (ideal clocks, before any hold repair)
     - -12.6 ps

The worst path at legal placement runs inside the classifier, from a padded
line register through a chain of nine full adders into a gradient sum:

.. code-block:: text

    u_front_end.u_classifier.pad_previous_line[1]/CLK (SDFHx1_ASAP7_75t_L)  0.0
    ... 27 loads on QN                                               137.0
    _084246_/Y (AO222x2_ASAP7_75t_L)                                 269.7
    _085527_/SN (FAx1_ASAP7_75t_L)                                   719.0
    u_front_end.u_classifier.stage1_sum[1][3][9]/D                   719.1
    library setup time                                               -36.9
    slack (MET)                                                       61.0

The floorplan check and the placement rules pass but for the stage balance:
select 489.2 ps, multiply 536.6 ps, accumulate 589.5 ps, 20.5% apart against
the 10% rule. Cloning gave the phase registers copies, so that no operand,
phase or stall register drives over 16 loads. The SLVT share is 2.1%.

What was not run: clock tree, routing, hold repair, and timing with
extracted wires.
