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
       apart. In release 1.3 the model test ``test_short_next_frame`` was an
       expected failure for this, and the interface asked for frames of at
       least three segments, or sources that start again at one frame's
       first beat, after ``rst_n``. Release 1.4 fixes it (section
       "Resynchronization for frames of any length").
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

Clock gating
------------

The clock gates that followed release 1.0 were reviewed later against the
specification's sections "Clocks, resets and modes", "Clock tree" and "Scan
chains" and the interface description. Rows 13 to 22 below follow the twelve
rows above. A row of severity None is a case that was worked through and
found to hold, and it gives the argument and the run that shows it.

The lock-step test (``make test-gating``) runs each of the twelve bench runs
with the release 1.0 RTL, taken from git with its module names prefixed,
bound beside the design under test and fed the same inputs. Both designs
start from random register values. From the first ``rst_n`` on, every
handshake output and ``scan_out`` is compared at every edge of its clock,
``sol_data`` while ``sol_valid`` is high and ``csr_rdata`` while ``csr_ack``
is high. A run fails if any output differs, and prints the first difference
with its cycle. It also fails when the bench fails, or when it compared fewer
than 1,000 ``clk`` cycles, 100 ``cfg_clk`` cycles, one solver beat or one
acknowledge. The twelve runs take about 10 s. The fault test (``make
test-gating-fault``) removes one term from a gate's enable in a copy of the
RTL, once for ``reset`` and once for a load condition, and passes only if
the lock-step test fails on each copy.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13\. A bank must reach its reset value at ``rst_n`` while its load
       condition stays low. After a 10 ns ``rst_n`` from random register
       values, ``FRAME_COUNT`` and ``DROPPED`` must read 0 with no drain end
       and no port seeking, the pending and active geometry must read 0 with
       no access, and the tap former's sample flags must clear with no load.
     - None
     - None needed. Every gate whose bank has a reset takes ``reset`` into
       its enable (``u_frame_count_gate``, ``u_dropped_gate``,
       ``u_pending_gate``, ``u_active_gate``, ``u_slot_gate``,
       ``u_count_gate``, ``u_address_gate``, ``u_segment_end_gate``). The
       window former's copies load through ``geometry_loaded``, which the
       reset sets.
     - Lock-step test, all twelve runs. Runs ``registers`` and ``resync``
       read ``FRAME_COUNT`` and ``DROPPED`` after resets. The fault test
       removes ``reset`` from the enable of ``u_frame_count_gate``, and 8 of
       the 12 runs catch it. The other four start with ``drain_done`` high in
       the first reset cycle, which opens the gate anyway. The four-state run
       also passes on the gated RTL and its synthesized netlist.
   * - 14\. The geometry must load with its gates closed for most cycles. A
       geometry write and ``APPLY`` while idle, a drain end that loads a
       different geometry for the next frame, and an access that waits
       through ``rst_n`` and the clearing and is performed at the 254th edge.
     - None
     - None needed. ``u_pending_gate`` opens on any access and on reset, and
       ``u_active_gate`` also on a drain end. Both banks keep their own load
       condition behind the gate.
     - Lock-step test, runs ``two_frames``, ``registers`` and
       ``reset_sweep``. The fault test removes ``drain_done`` from the enable
       of ``u_active_gate``, and runs ``two_frames``, ``gaps`` and
       ``registers`` catch it.
   * - 15\. A drain cut short by ``rst_n`` must restart cleanly. With
       ``rst_n`` between words 1 and 474 of a drain (case ``resync_drain``),
       the clearing address and the drain counters must start again from 0,
       and the clearing must write all 250 addresses before the ports become
       ready.
     - None
     - None needed. ``u_address_gate`` opens on reset, clearing and draining.
       The drained word's address and tags load in each of those cycles and
       are read only in the cycle after an issue.
     - Lock-step test, runs ``resync``, ``reset_clk``, ``reset_both`` and
       ``reset_sweep``.
   * - 16\. A flush word and a core sum on one accumulator word (case
       ``collide``). The lane holds the second request while the first is in
       its add stage, and the hazard compare reads the add stage's address in
       every cycle.
     - None
     - None needed. The add stage loads whenever a request is held, so every
       issued request reaches it, and the compare is qualified by
       ``add_valid``. The write stage loads on ``add_valid``.
     - Lock-step test, runs ``collide``, ``reset_clk`` and ``reset_both``.
   * - 17\. The band input under malformed framing and resynchronization. A
       ``SEG_FIRST`` beat inside a segment, beats discarded while the port
       seeks, and the beat that a waiting port reads and later takes as a
       segment's first beat.
     - None
     - None needed. The skid entries load on a pop or a beat taken, the
       write register on a segment's start or beat, and the seam counts and
       descriptors on a segment's last beat. Discarded beats reach none of
       them.
     - Lock-step test, runs ``malformed``, ``resync`` (every ``resync_*``
       case) and ``reset_clk``.
   * - 18\. Pipeline registers read while their valid is low. Decision 4 of
       the classifier reads decision 1 three cycles after it loads. A take
       from the tap former's queue without a push loads the first slot from
       a stage 2 that now holds an older sample. The window former's
       original word 0 is stale at phases 1 and 2. ``sol_data`` holds while
       ``sol_valid`` is low.
     - None
     - None needed. A block's lines start only after the copy, which waits
       for its class, so the gradient sums and decision 1 hold until then.
       The emptied slot is not offered, and the sequencer reads the sample
       flags only on a take. Original word 0 is used only at phase 0, where
       it is read. The interface defines ``sol_data`` only while
       ``sol_valid`` is high.
     - Lock-step test, all twelve runs, with run ``pictures`` for the
       virtual boundaries.
   * - 19\. Reset terms that the ports cannot see. Removing ``reset`` from the
       enable of ``u_address_gate``, ``u_count_gate``, ``u_segment_end_gate``
       or ``u_slot_gate``, or from ``geometry_loaded``, changes no output in
       any of the twelve runs.
     - Low
     - None in the RTL, because the terms make the reset state complete. The
       reset sets ``clearing`` at its first edge, which opens the address
       gate from the second. Each block's first sample sets the count. The
       seam counts are read only after a segment with ``SEAM_FIRST``, which
       every frame's first segment of a seam carries. The flags are read only
       on a take. The host's ``APPLY`` after every ``rst_n`` reloads the
       geometry copies and the derived registers.
     - Not covered by the lock-step test. The equivalence check compares
       the netlist with the RTL that has these terms.
   * - 20\. Gating setup at the slow corner. The gate's clock arrives about
       130 ps ahead of its registers', so an enable must arrive within about
       640 ps of the edge (842 ps less 25 ps of uncertainty, 46 ps of gate
       setup and 130 ps). In a synthesis of the gated RTL at SS, with an
       ideal clock and no wires, the enable of ``g_slot[1].u_slot_gate`` in
       the tap former arrives at 485 ps. Its path runs through seven cells
       from the sequencer's phase register through ``smp_ready`` and the
       take, including a net of 177 loads, and crosses from the multiply
       array's sequencer into the tap former. The enables of
       ``u_pending_gate`` and ``u_active_gate`` arrive at 430 ps, through
       five cells from the reset synchronizer via ``hold_off`` and
       ``access``, the first with 88 loads. The enable of
       ``u_geometry_gate``, a compare of 118 bits, arrives at 365 ps. The
       deepest enable of release 1.0 (``u_operand_gate``) arrives at 285 ps.
       No enable comes from a port in ``func`` mode.
     - Medium
     - None yet. Nine of the new gates take the reset net directly into
       their enable, although the window former takes it through a register
       because the net is late. If the layout misses, take the reset into
       the register file's gates through a register too. The tap former's
       slot gates can open on the queue's own state (``slot_valid[0]`` or a
       push for the first slot, a push for the second) and keep the take
       behind the gate as the load condition, as the accumulator lanes'
       request gates do.
     - The sign-off slack check's gating items, on a layout of the gated RTL.
       No such layout has been built, so this is not covered yet.
   * - 21\. Scan. In ``shift`` mode every flip-flop behind a gate must shift,
       and in capture (``scan_mode`` 1, ``scan_en`` 0) no enable may follow
       a reset pin.
     - None
     - None needed. Every gate's test enable is ``scan_en``. ``scan_mode``
       holds the synchronized resets at 0, so the reset terms are 0 in test,
       and every other term comes from flip-flops, which the chains set. A
       trace of the synthesized netlist finds no input port but
       ``scan_mode`` in the fan-in of any enable. It reaches 49 gates through
       the reset, and it is constant in both modes. An RTL simulation with
       ``scan_mode`` at 1 showed all 133 gates passing each of 100 ``clk``
       pulses with ``scan_en`` at 1, and the three synchronized resets at 0
       with both reset pins low.
     - The scan shift run shifts through every chain of the placed netlist,
       but has not run on a layout of the gated RTL. Capture is not covered,
       because no scan patterns are generated.
   * - 22\. The register bridge. A write to ``PICTURE`` or a seam register
       loads the pending geometry, a gated ``clk`` register, from the
       bridge's held ``cfg_clk`` registers, and ``APPLY`` loads the active
       set through a select that reads them.
     - None
     - None needed. Both gates open on ``access``, which the request
       synchronizer makes in the ``clk`` domain, and the held values are
       stable from before the request rises until the acknowledge. No enable
       comes from the ``cfg_clk`` domain, and neither half of the bridge is
       gated.
     - Lock-step test, runs ``registers``, ``reset_cfg`` and
       ``reset_both``. The sign-off crossings check reads the final netlist
       and has not run on the gated RTL.

Resynchronization for frames of any length
------------------------------------------

Release 1.4 lets the ports find one frame again after a reset of ``clk``
alone for frames of any length: while a frame waits for its drain, the band
port stops after the first beats of the next frame's last segment, and tags
two apart send the core port seeking. The interface description, the
change and the reference model were reviewed before the RTL change was made,
working the short frames and the resets through the model: ``rst_n`` at each
beat of a segment, at a frame's last beat, during a drain and during the
seeks, ``cfg_rst_n`` alone, both resets together, and the first register
access after each. The review ran on the change's first form, in which the
band port stopped after 248 to 250 beats of that segment, and the stop then
moved to the segment's first three beats, so the positions that the band
source can reach became a subset of those swept. Over 1,555,713 positions of a
single ``rst_n`` (every
band and core position while frame 0, 1 or 2 has not drained, for every
sequence of one to three segments in the first four frames, and three core
beat patterns) the ports lock on one frame with no error bit, and for frames
of three or four segments release 1.4 and release 1.3 give the same steps,
start beats, ``DROPPED`` and ``ERRORS`` at 209,328 positions. The rows below
are the faults that the review showed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23\. A second ``rst_n`` during the ports' first seek. With frames of
       three segments and tags 0, 1, 2, 3, the first ``rst_n`` finds the band
       source at band beat 100 and the cores holding frame 1's first beat.
       The core port seeks and waits at frame 2 while the band source,
       running slowly, reaches only band beat 352. After a second ``rst_n``
       the band port waits at frame 1 and the core port at frame 3, the tags
       read two apart, the core port seeks twice, and band frame 1 is paired
       with core frame 5, with no error bit. A port that waits at a frame's
       first beat seeks through that whole frame after the reset, so each
       such reset adds a frame to its lead, and no rule on two-bit tags can
       tell the gaps apart over repeated resets. Release 1.3 sets
       ``TAG_MISMATCH`` and never runs in this case, but pairs wrong frames
       silently in others.
     - High
     - No change in the design. The interface description (section
       "Resets") and the integration guide ask both sources to start again
       at the first beat of one frame when ``rst_n`` falls after the host has
       issued a start write and before it has read ``STATUS`` with
       ``BAND_SEEKING`` and ``CORE_SEEKING`` both 0, which always locks.
     - Model test ``test_second_reset_review_case`` (the case, and a restart
       of both sources at each of frames 0 to 3), and
       ``test_second_reset_during_first_seek``, kept as a strict expected
       failure, which sweeps the first seek with frames of one segment and of
       two and one. Bench case ``resync_restart`` runs sources that start
       again. No bench case pulses a second ``rst_n`` during the first seek.
   * - 24\. The bench could not tell release 1.3 from release 1.4. The
       run-ahead check fails only a beat taken 258 or more beats into a frame
       that has not begun to drain, and ``band_ahead`` has a next frame of two
       segments, so an RTL without the stop passed. No reset case put the
       band source inside a short next frame's last segment, and none
       compared tags two apart.
     - Medium
     - Eight reset cases, run by the bench run ``resync_all`` of release
       1.4's bench. In ``resync_next_one`` and ``resync_both_short`` the
       band source runs until its port stops, and the bench fails unless the
       port has taken 1 to 3 beats of the next frame's last segment. In
       ``resync_next_one``, ``resync_next_two``, ``resync_drain_short`` and
       ``resync_both_short`` the tags compare two apart.
     - ``make eco-bench-release-1.3`` of release 1.4 (commit ``c40af20``),
       which ran the eight cases on release 1.3's RTL and passed only if
       those four failed and the other four passed. From release 2.0 the
       eight cases run in every bench run of ``resync_all``.
   * - 25\. The interface gave only one reason for the band port waiting
       ahead of the core port, its run into the next frame, although the
       model also puts it one frame ahead when the reset finds its source
       inside a frame's last segment or at a frame's first beat.
     - Low
     - The interface description's section "Starting the ports" names all
       three.
     - Model tests ``test_reset_at_any_beat`` and ``test_tags_two_apart``.

Clock tree of release 2.0
-------------------------

Release 2.0's clock tree plan (specification, "Clock tree") was reviewed
before its layout was signed off, by timing queries on copies of the clock
tree stage's database with the plan's first settings (data registers 50 to
75 ps, valid and ready registers 40 to 65 ps and memories 40 to 70 ps
before the registers' mean, each branch's driver beside the root buffer)
and of release 1.3's, at SS, TT and FF, at 748 and 842 ps, in ``func`` and
``shift``. Every figure of the review is a placement estimate at the clock
tree stage. One layout and a sign-off run of ``slack``, ``clocks`` and
``power`` on it had already been made with those settings (run r35), and
its clock check failed as row 26 predicts. The band port's hold and setup,
the other port registers, the clock gates' and spare islands' enables, the
clock pin slew and ``shift`` mode showed no fault of their own.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26\. The data registers' window broke the port register skew bound.
       All 128 band port data registers stood 51 to 57 ps ahead of the mean
       at SS and up to 40 ps at TT, against 37.4 ps at 748 ps and 42.1 ps at
       842 ps, and the valid and ready registers stood on the bound. The
       advances of releases 1.3 and 1.4 were measured at the tree net that
       fed the early buffers, not at the registers.
     - High
     - Windows of 30 to 45 ps for the data registers and 10 to 25 ps for
       the valid and ready registers, measured at the registers. The ECO
       stage reports the largest lead of a port register.
     - Sign-off's ``clocks`` check (port register skew at SS, TT and FF) in
       run r36, and at 842 ps in run r38.
   * - 27\. The data branch was one long wire. Its driver beside the root
       buffer drove 76 to 122 um of wire to the eight leaf buffers with 93
       to 125 ps of slew at their inputs, so the lead fell from 55 ps at SS
       to 25 ps at FF (the tree's mean scales by 0.65, the branch by 0.46).
       With the lead cut for row 26 by delay buffers alone, a band input's
       hold at FF read -9.9 ps before repair.
     - High
     - Each branch's delay buffers and driver stand evenly along the line
       from the root buffer to its loads, so that its delay lies in cells.
     - Sign-off's ``slack`` check (band input hold at FF, setup at SS) in
       runs r36 and r38.
   * - 28\. The clock tree stage measures the leads as late arrivals at SS
       against the mean before repair, not as the clock check does at every
       corner. One memory read 41.7 ps ahead at the window step and 37.8 ps
       after legalization, below its window, with no stop.
     - Medium
     - Not changed in the stage. The ECO stage's report of the largest port
       register lead and sign-off's ``clocks`` check judge the result, and
       the memory windows now start 15 ps higher (row 29).
     - Sign-off's ``clocks`` check in run r36.
   * - 29\. The hold buffers came mostly from the early branches, not from
       the skew bound. The branches share no clock path with the tree after
       the ``clk`` port, so no reconvergence credit is taken, and the
       accumulator memories' write inputs took 519 hold buffers against 113
       in release 1.3.
     - Medium
     - The memories' window moves to 55 to 85 ps ahead, since their inputs
       have over 100 ps of setup to spare at SS and their read paths over
       120 ps of hold. The clock tree stage's hold buffers fell from 1,380
       to 1,059 on the same placement (661 in release 1.3).
     - Hold buffer count of the clock tree stage in run r36's layout, and
       its record's power by group.
   * - 30\. The plan said that an earlier memory clock costs hold buffers on
       the read paths, which keep 128 to 149 ps of hold at every corner. Its
       limit is setup at the memory inputs.
     - Low
     - The specification gives the real limit.
     - Sign-off's ``slack`` check.
   * - 31\. ``band_ready`` took a hold buffer of 35.5 ps at SS after
       ``ready_q``'s early launch, and its setup at SS fell from +74.7 to
       +30.7 ps.
     - Low
     - The valid and ready registers' window starts at 10 ps ahead.
     - Sign-off's ``slack`` check (port output setup at SS) in run r36.
   * - 32\. The plan gave a skew bound of 30 ps as lying above the builder's
       reserve for routing. The builder's log says that its 32 ps reserve
       takes up a bound of 30 ps and that about 40 ps leaves room.
     - Low
     - A bound of 40 ps, which gave the same tree of 715 buffers.
     - The tree report of run r36's layout.
   * - 33\. Text faults: a run named before it existed, a comparison of hold
       buffers at the clock tree stage alone, about 500 free registers
       where 383 hang on the free tree, and the root buffer's delay.
     - Low
     - The specification's section "Clock tree" corrected.
     - Reading of the section.

Compact derivative
------------------

The compact derivative's plan (specification, "Compact derivative") was
reviewed before its first layout, from the requirements, the
specification's floorplan, power grid, clock tree, spare cell and port
budget sections, the plan and release 2.0's physical figures. Every figure
of the review is a projection from release 2.0's routed layout and reports
(run r36) onto the derivative's floorplan stage, which held the memories,
pins, power grid and rows but no cells. Pin order and spacing, the outline's
steps, the memory places, pin reach, static IR drop (12 to 13.5 mV
estimated), band port hold at FF, the SLVT share, throughput, operand loads
and the spare count showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34\. The smaller core removes rows that release 2.0 had filled, not
       its empty corners. Of the 3,655 um2 of rows removed, 2,183 come out
       of the west part and 951 out of the rows between the eastern input
       buffer pair and the accumulators, which held 1,584 um2 of cells at
       placement in release 2.0 and would stand at 0.75 against the
       placement density of 0.62. The north-east corner keeps 1,141 um2 of
       rows that held 74 um2.
     - High
     - The eastern input buffer pair stands against the core's east edge,
       so that the north-east corner's rows join the band pin gap above
       the accumulators. The band pins keep their places.
     - Region densities and global route overflow of run r42: with the
       plan's floorplan (attempt A) the rows north of the accumulators
       stood at 0.62 and three gcells overflowed after repair; with the
       pair at the edge (attempt B) 0.54 and none.
   * - 35\. Horizontal wires north of the accumulators have M2, M4 and M6
       only, and M6 alone over the memories. The same wires in 21.7 um
       instead of 31.4 um would take up to 74% of the M4 and M6 tracks in
       the worst bins, against the router's 75%.
     - Medium
     - The floorplan of row 34.
     - Global route overflow by layer and the demand map by region in run
       r42 (M4 mean 73% in attempt A, 58% in attempt B, of the guides'
       estimated capacity).
   * - 36\. The band data branch's window, 30 to 45 ps ahead, admits leads
       over the port register skew limit of 37.4 ps at 748 ps and 42.1 ps
       at 842 ps. Release 2.0 landed 1.1 ps above the window's floor, and
       a delay buffer step is up to 14 ps.
     - High
     - The derivative's window is 20 to 34 ps. The clock tree stage of
       both layouts stops where a band port register leads the registers'
       mean by more than 36 ps. Release 2.0's window stays, since its
       layout is signed off as it stands.
     - ``early_clock.rpt`` of run r42 (attempt B: branch 32.0 ps, earliest
       register 34.1 ps) and sign-off's ``clocks`` check in runs r43 and
       r44.
   * - 37\. The stage repair aim of 485 ps allows the multiply and
       accumulate stages to end 10.8% over a select stage of 437.8 ps, as
       routed in release 2.0, against the 10% balance rule.
     - Medium
     - The derivative's aim is 468 ps, 1.07 times release 2.0's routed
       select stage. Release 2.0 keeps 485 ps (its routed spread is 3.9%).
     - The stage balance of ``make checks`` and ``make checks-routed`` and
       sign-off's ``placement`` check in run r43.
   * - 38\. The derivative's outline conflicts with the outline fixed at
       RTL freeze: the die area goal and the floorplan check's 53% would
       fail it.
     - Medium
     - The derivative has limits of its own, with its die area goal, and
       the floorplan and placement checks take the outline
       (``--outline compact``: 60%, at most 70% placed).
     - Sign-off's ``goals`` check in run r43, and the floorplan check of
       ``make checks OUTLINE=compact``.
   * - 39\. The one-gate metal fix on ``port_valid`` was shown on release
       2.0's island 10.2 um from it. The derivative's islands are placed
       again, the reach pass promises only 19 um, and two legs of 19 um
       would add about 19 ps.
     - Medium
     - The spare cell stage places an island within 10 um of each
       register that ``spare_near_registers`` names; the derivative names
       ``port_valid`` and ``ready_q``, and ``make check-spares`` checks them
       at 14 um.
     - ``make check-spares OUTLINE=compact`` and the band port trial of
       ``make eco-trial OUTLINE=compact`` in run r43.
   * - 40\. Text faults: the plan's 7,916 um2 before placement leaves out
       the scan swap's 1,160 um2; the specification said that the IR check
       takes each memory at 3 or 8 mW, where it adds those figures to the
       memory's own power on the workload (6.73 and 11.76 mW a memory in
       run r36).
     - Low
     - The specification's sections "Compact derivative" and "Memories"
       corrected.
     - Reading of the sections.
