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
       run by bench run ``pictures``.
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
       core tags differ sets ``TAG_MISMATCH``. The ports later gained their own
       resynchronization, which the next three rows cover.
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
   * - The first form of the resynchronization locked each port on the first
       beat that carried a start tag written by the host. With frame N's last
       segment being processed, the band port holding segment 0 and two beats
       of segment 1 of frame N+1, and the cores part-way through frame N, the
       band port locked on segment 2 of N+1, because every segment's first beat
       carries the tag, while the core port locked on N+1's first beat. Frame
       N+1 drained two segments short, with equal tags and no error. With
       short frames a port could lock four frames later.
     - High
     - A started port seeks a frame boundary that it can prove. It discards
       beats through the next frame end marker that it takes whole and waits
       at the beat after it. Two waiting ports compare tags, and a port whose
       tag is one behind, modulo 4, seeks through one more frame. No start tag
       is written. The host sets ``NO_SEEK`` at bring-up, when no beat has been
       sent.
     - Reference model cases ``resync_band_done`` (the failing case, with a
       next frame of four segments), ``resync_core_done``, ``resync_mid``,
       ``resync_between``, ``resync_restart``, ``resync_drain`` and
       ``resync_wrap`` (tags 3 and 0), each followed by two frames checked word
       for word, in bench run ``resync``, and the model tests of the seek and
       tag rules, one of which shows a port that locks on a segment's first
       beat pairing the wrong frames. The rule still fails when the frame after
       the reset's frame has one or two segments: the band port's run-ahead
       takes it past that frame's marker, and the tags are then two or three
       apart. The model test ``test_short_next_frame`` is kept as an expected
       failure for this, and the interface now asks for frames of at least
       three segments, or sources that start again at one frame's first beat,
       after ``rst_n``.
   * - A reset during the drain left the solver with a frame that never ended.
       If frame N's drain had delivered k words when ``rst_n`` fell, a solver
       that counted 475 beats joined those k words to the first 475 - k of the
       next frame drained, and every later frame was shifted by k.
     - Medium
     - The interface states that ``sol_valid`` falls at ``rst_n`` without a
       transfer, that the solver counts a frame only once its ``FRAME_LAST``
       beat is taken, and that a class 0, word 0 beat before it voids the open
       frame. ``DROPPED`` counts the frames that the ports discard.
     - Reference model case ``resync_drain`` in bench run ``resync``
       (``rst_n`` between words 1 and 474 of a drain, the words checked against
       the model, one frame voided by the bench's solver, ``DROPPED`` 1), and
       the model test of the solver's rule.
   * - A start write caught by ``rst_n`` started the ports on a cleared register
       file. At bring-up the held request completed after the clearing, every
       seam was disabled, a second ``APPLY`` was ignored because the block was
       busy, and the write-only ``CONTROL`` register showed nothing.
     - Low
     - ``rst_n`` sets ``ERRORS.RESET``, and a start write is ignored while it is
       set and once the ports are started. ``STATUS.STARTED`` shows whether a
       start write acted, and the host repeats its sequence when it reads 0.
     - Reference model case ``start_caught`` in bench run ``resync``
       (``rst_n`` within 0.7 ns of the start write's request, then ``STATUS`` 0
       and ``ERRORS.RESET`` 1, a start write ignored while ``RESET`` is set, the
       whole sequence again, and a start write ignored while started), the
       model test of the start rules, and bench run ``reset_sweep``, which
       sweeps ``rst_n`` over every ``clk`` cycle of a start write.
