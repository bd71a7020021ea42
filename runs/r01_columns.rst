r01: column count from the first synthesis
==========================================

The column count ``COLUMNS`` is the block's sizing parameter. It was set from
legal placements of the full design at four counts, built from commit
``a39bfc8`` with ``make BUILD=build/colN PARAMETERS="COLUMNS=N" THREADS=3
place``. Placed cells leave out the 6 memories and the tap cells.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - PHASES
     - Synthesized cells
     - Placed cells
     - Worst setup slack at placement (ps)
     - Stage balance (select, multiply, accumulate, ps)
   * - 12
     - 8
     - 51,030
     - 52,075
     - +61.0
     - 489, 537, 590 (20.5% apart)
   * - 15
     - 6
     - 52,415
     - 53,359
     - +53.0
     - within 9.8%
   * - 18
     - 5
     - 55,159
     - 56,375
     - +99.4
     - within 9.7%
   * - 24
     - 4
     - 59,682
     - 60,299
     - +68.5
     - not read

The count moves little with the column count, because fewer columns need
more phases and wider operand selects, and most of the cells are in the
window, classifier and accumulator units. 12 columns come nearest the
planned 50,000 placed cells (52,075), so ``COLUMNS`` is 12.

At 12 columns a sample takes ``PHASES = ceil(90 / 12) = 8`` cycles and a
segment of 60 blocks takes ``60 x 16 x 8 = 7,680`` cycles, 6.47 us at 842 ps.
The band rate is then ``1,280 / 6.47 us = 197.9`` Msample/s, against the
required 138 Msample/s. An 8K frame has 324 vertical and 576 horizontal
segments, 5.82 ms of array time against the 8.33 ms of a frame at 120 Hz.
The workload bench run measured 197.9 Msample/s at this count.

What it left open: at 12 columns the multiply-accumulate stages are 20.5%
apart at placement, against the 10% rule. The accumulate stage's 27-bit add
is the longest. That is for the synthesis stage aims and the routed layout's
repair to close, and the routed layout is where the rule is judged.
