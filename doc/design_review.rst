Design review
=============

The plan was reviewed before design work against the requirements alone, and
again later from the plan and the requirements. Each row below is a fault that
was shown with a concrete case, the fix that went into the specification, and
the test or run that covers it. The bench runs are those of the top-level
testbench, named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Classification ignored the ALF virtual boundaries. With CTU size 128 and
       a horizontal seam at y = 1152, the boundary at y = 1148 lies inside the
       statistics rows, so two block rows of every segment were classified
       with the full gradient window and filtered without padding.
     - High
     - The register file carries the picture size and CTU size. The window
       former derives each block's picture row, and the classifier and tap
       former shorten the window, scale the activity and pad the taps at the
       boundary, except in the picture's last CTU row.
     - Reference model cases ``horizontal`` (seam on a CTU boundary),
       ``vertical`` (seam crossing CTU rows, last CTU row without a boundary),
       run by bench runs ``horizontal`` and ``vertical``.
   * - The next frame's sums could join the current frame: frame N+1's first
       segment filled the free buffer half and was processed into frame N's
       accumulators while the cores were still sending frame N's sums, and
       the mirror case on the core port.
     - High
     - Each port is held from its own end-of-frame marker until the drain
       ends. The band port may fill the free half, but no block of the next
       frame starts.
     - Bench run ``two_frames``, with the band's frame end well before the
       core's and the reverse, and the next frame queued on both ports.
   * - One clock gate per column stopped the multiply and accumulate stages
       when phase-valid fell after the last sample of a segment, so the last
       36 products of a block never reached the partial sums.
     - High
     - Each stage of a column has its own clock gate, enabled by the
       phase-valid delayed to that stage, held by the stall and forced on
       during reset. The flush follows the last accumulate.
     - Bench run ``gaps``, with gaps between segments and after the frame's
       last segment, and reset runs in mid-block.
   * - The plan's stage split could not meet the 10% stage-balance rule: once
       the operand registers are cloned, the select stage is about 230 ps
       against about 430 ps for multiply and accumulate.
     - High
     - Booth recoding moves into the select stage and the 3:2 compression with
       the partial sum into the multiply stage. A fourth stage is allowed if
       it balances better.
     - Stage-balance check on the routed layout at the slow corner.
   * - Handshakes broke at reset: a ready register cleared one edge after the
       reset arrived, so the router counted a transfer into a block in reset.
       A registered ``sol_ready`` either repeated a word or halved the drain
       rate, and words read during the memory latency had nowhere to wait.
     - High
     - Ready and valid outputs are ANDed with the reset pins, so they fall
       at once. The band and core inputs have two-entry skid buffers.
       ``sol_ready`` loads the output register directly, behind a buffer of at
       least three words.
     - Bench runs ``reset_clk``, ``reset_cfg`` and ``reset_both`` (resets in
       each cycle of a transfer) and ``collide`` (``sol_ready`` toggled at
       random during a drain, checked word for word).
   * - The accumulator group did not fit the east third of the core, and the
       western memory turned its pinless side to the array, so the lanes
       would select from all 2,430 flush bits through about 94% of the tracks
       that cross the memory.
     - Medium
     - The group takes the east half. The flush registers and each lane's word
       select sit west of the western memory, so only 135 bits a lane cross it
       on M5 to M7.
     - Floorplan check in CI, and global-route overflow read at placement.
   * - The area that the core sums leave out was undefined. For a vertical
       seam at x = 1920, the block at x = 1912 lies inside its core's tile and
       also in the seam's statistics, so it was counted twice, or the block at
       x = 1904 not at all.
     - High
     - The interface fixes it: the cores leave out every 4x4 block within 12
       samples of an enabled seam, which is exactly the set that the block
       adds.
     - Reference model test that counts every block of a whole picture with a
       4x4 tile grid exactly once, through the drained sample counts.
   * - A reset of ``clk`` alone could leave the core sums and the bands paired
       from different frames for every later frame, with no error flagged.
     - Medium
     - Both input streams carry a two-bit frame tag, and a drain whose band and
       core tags differ sets ``TAG_MISMATCH``. The sources must restart at a
       frame's first beat after the reset. Realignment inside the block was
       not added.
     - Reference model case ``malformed`` (differing tags), bench runs
       ``malformed`` and ``reset_clk``.
   * - New seam geometry could not be applied between back-to-back frames: a
       write during frame N changed its remaining blocks, and a write after
       its drain came too late for the next frame's first block, which the
       classifier may already have classified.
     - Medium
     - Geometry is written to a pending set and loaded into the active set
       when the drain ends, or on ``APPLY`` while idle. No block of the next
       frame, classification included, starts before that load.
     - Reference model case ``two_frames`` (different geometry in each
       frame), bench run ``two_frames``.
