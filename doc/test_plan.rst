Test plan
=========

Halyard-ALF is verified against the reference model, bit for bit. The model
and its own tests come first, three unit testbenches check the front end, the
multiply array and the back end, and the top-level testbench drives the whole
block through its ports and compares every solver word with the words that
the model wrote into ``tests/cases``. The sign-off command runs that bench on
the RTL and on the netlists, and judges timing, layout and power. The project's
own scripts check the targets that the command does not measure. This page
maps each requirement and each case of the design review to the runs and
checks that cover it, and lists plainly what is not covered.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Check
     - Command
     - What it judges
   * - Reference model tests
     - ``make test-model``
     - Statistics, classification, beat formats, frame and resynchronization
       rules of the model, and that the cases in ``tests/cases`` are current
   * - Unit testbenches
     - ``make test-unit`` (``tests/unit/*/run.sh``)
     - Front end against generated cases, with the band port started
       running or seeking, multiply array at 12, 18 and 30 columns, back end
       with flushes and core sums on the same words and a restart that seeks
       through one frame
   * - Top-level testbench
     - ``make test-function`` (sign-off ``bench``)
     - The runs below, on the RTL
   * - Coverage and mutants
     - ``make test-function``
     - 90% of lines and branches, and the share of mutants that the runs
       catch
   * - Gate-level runs
     - ``make signoff`` (sign-off ``gatesim``)
     - Every bench run on the synthesized and final netlists, from random
       starts and from all ones
   * - Equivalence
     - ``make equiv``, ``make equiv-fault``
     - Placed netlist equal to the RTL, and a damaged netlist found unequal
   * - RTL equivalence with release 1.4
     - ``make equiv-rtl``, ``make equiv-rtl-fault``
     - Release 2.0's RTL equal to release 1.4's changed RTL at every output,
       and a candidate with one changed term found unequal (see "Release 2.0
       against release 1.4")
   * - Four-state reset run
     - ``make fourstate``
     - No control output unknown after both resets at 10 ns, on the RTL and
       the synthesized netlist, then one frame, with ``clk`` at the grade's
       period
   * - Scan shift run
     - ``make scan-sim``
     - Patterns shifted through all 16 chains of the placed netlist
   * - Hand-off views
     - ``make handoff-check``, ``make handoff-check-fault``
     - The LEF and the ``func`` and ``shift`` timing models at SS and FF
       against flat timing of the routed layout, port by port, and the check
       seen to fail on damaged views
   * - Clock gating lock-step test
     - ``make test-gating``, ``make test-gating-fault``
     - Every bench run with release 1.0's RTL beside the gated RTL, every
       output compared each cycle where the interface defines it, and the
       test seen to fail on two damaged gate enables. The reference takes
       release 2.0's resynchronization change as a patch written against
       release 1.0's RTL (``tests/gating/release_1_0_resync.patch``), since
       ``resync_all`` runs cases that release 1.0's ports handle otherwise
   * - Clock gates' open share and power prediction
     - ``make gate-activity``, ``make power-prediction``
     - Not a check: each gate's open share on the workload run, and the
       saving it predicts against an earlier run's power instance table
   * - Metal change trial
     - ``make eco-trial``
     - Not a check: a trial change with a spare gate in the cones of the
       band port's ``port_valid`` and ``ready_q``, applied, routed and timed
       on a copy of the final database, to show that the metal change stage
       runs on release 2.0's base layers
   * - Floorplan and layout rules
     - ``make checks``, ``make checks-routed``, ``make test-flow-checks``
     - Outline, utilization, pin sides, macro placement, chains, layers,
       stage balance, register fanout and SLVT share, and that each rule
       fails on a damaged layout
   * - Sign-off
     - ``make signoff``
     - Timing in both modes at both corners, constraints, crossings, slew
       and fanout, power grid, IR drop, DRC, LVS and the goals

Bench runs
----------

The bench is one module, and ``+test`` selects the run. Each run starts its
sources and solver from a fixed ``+seed``, and ``+case`` names the folder in
``tests/cases`` whose words it checks. A run prints its progress and ends with
``BENCH PASS`` or ``BENCH FAIL``. Runs that carry ``+verilator+rand+reset+2``
start every register from a random value, and the memory models then give
every memory word its own random value as well.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Run
     - Case
     - What it does
   * - ``workload``
     - ``workload``
     - Sources never idle and ``sol_ready`` high. Measures the band rate and
       checks every steady segment interval. Its activity gives the power
       figure.
   * - ``pictures``
     - ``vertical``, ``horizontal``, ``crossings``
     - Each case in turn with random gaps on both inputs and random
       ``sol_ready``
   * - ``two_frames``
     - ``two_frames``
     - Geometry changed through the pending set, with each end marker well
       ahead of the other and the next frame queued on both ports
   * - ``collide``
     - ``collide``
     - Core sums and block flushes on the same words, backpressure on every
       port and ``sol_ready`` toggled through the drain
   * - ``gaps``
     - ``two_frames``
     - Gaps between segments, some longer than a segment, and the core's
       last beat sent after the array has gone idle
   * - ``reset_clk``
     - ``collide``
     - ``rst_n`` alone at 10 ns in a band segment, with a register read in
       flight, at 16 points of one block period, and in the drain
   * - ``reset_cfg``
     - ``collide``
     - ``cfg_rst_n`` alone at 10 ns across 48 register accesses while a frame
       runs
   * - ``reset_both``
     - ``collide``
     - Both resets together at 10 ns as the first reset, then in traffic with
       reads in flight, then in the drain
   * - ``reset_sweep``
     - ``collide``
     - Random start with a fixed seed, ``rst_n`` alone first, then each reset
       in every clock cycle of one register access (see "Resets")
   * - ``malformed``
     - ``malformed``
     - Every malformed beat of the interface description, then ``ERRORS``
       cleared bit by bit
   * - ``registers``
     - ``two_frames``
     - Reset values, unmapped indices, pending geometry, ``STATUS`` through a
       frame, ``APPLY`` ignored while busy, ``FRAME_COUNT``
   * - ``resync_all``
     - ``resync_*``, ``start_caught``, ``band_ahead``
     - ``rst_n`` at each position of the resynchronization cases, the start
       write caught by ``rst_n`` and the band port's run-ahead (run
       ``resync``), then the eight short-frame cases of "Short frames" (run
       ``resync_short``)

Every run applies these checks whenever they apply. Each solver word taken
must equal the model's word. From the edge after ``rst_n`` falls until the
clearing ends, ``band_ready``, ``core_ready`` and ``sol_valid`` must be low,
and after it the ready outputs must stay low until a start write acts.
``csr_ack`` must be low while either reset pin is low and while the ``clk``
domain clears, must not rise without a request, and must not fall while the
request is still high. A solver word must wait unchanged until it is taken.
A watchdog ends a run that makes no transfer for 100,000 cycles.

To repeat a run, give the bench that the sign-off command built the run's
plusargs from ``design.json`` and ``+period_ns=0.748``. The seeds are fixed, so
a run repeats exactly.

Resets
------

The interface description gives each reset's effect in its section
"Resets" and the register access in "Register port". Each row below is one
case that the requirements name, and the runs that apply it.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Case
     - Runs
     - What is checked after the reset
   * - ``rst_n`` alone in traffic
     - ``reset_clk``, ``resync_all``
     - No transfer from the edge after the fall, the accumulators cleared
       (an empty frame after each of 16 resets drains as zeros), the start
       sequence, and the next frame word for word
   * - ``cfg_rst_n`` alone in traffic
     - ``reset_cfg``, ``reset_sweep``
     - The frame in progress drains unchanged, and the pending geometry
       holds its values
   * - Both together in traffic
     - ``reset_both``
     - As for ``rst_n``, with register reads in flight
   * - Minimum length, 10 ns
     - Every reset after a run's opening, and the opening of ``reset_both``
       and ``reset_sweep``
     - As above
   * - Random start state
     - ``reset_sweep``, ``reset_both``
     - ``reset_sweep`` opens with ``rst_n`` alone, with ``cfg_rst_n`` not
       asserted before it, and reads ``ERRORS`` (0x10), ``STATUS``, ``FRAME_COUNT``,
       ``DROPPED`` and the geometry at their reset values. ``reset_both``
       opens with both resets.
   * - A reset in each clock cycle of a register access
     - ``reset_sweep``
     - See below
   * - Access in the first ``cfg_clk`` cycle after a reset
     - ``reset_sweep`` at every point, ``reset_cfg`` at every access,
       ``reset_clk``, ``reset_both``
     - Acknowledged with the right data. After ``rst_n`` it waits out the
       clearing, and ``csr_ack`` must rise within one uninterrupted access
       time and two ``cfg_clk`` periods of the clearing's end (30 ns with
       seed 14, where 15.8 ns was seen).
   * - Access in the first cycle after the clearing
     - ``reset_sweep``, ``reset_clk``
     - ``ERRORS`` or ``STATUS`` read at its reset value

The register access is the only transfer between ``clk`` and ``cfg_clk``.
``reset_sweep`` first times uninterrupted accesses, in ``clk`` cycles from
``csr_req`` rising to ``csr_ack`` falling (36 cycles at most with seed 14),
and then puts the reset's fall in each ``clk`` cycle of that window and one
beyond, which also places it in each ``cfg_clk`` cycle. The fall is kept
0.06 ns clear of ``cfg_clk`` edges, so that whether the host saw ``csr_ack``
before the reset is known. A cycle that the clock phase made it miss is tried
again. Each point is followed by an access raised in the first ``cfg_clk``
cycle after the reset, to another register than the one swept.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Access swept
     - Expected outcome
   * - ``rst_n`` alone
     - Write, read and start write, in turn, with the ports stopped
     - The access is held and completes after the clearing, so a write takes
       effect and a read returns the cleared value, unless the host saw
       ``csr_ack`` before the reset, in which case the reset clears what was
       written. A start write caught by the reset starts nothing, and
       ``STATUS`` reads 0 and ``ERRORS`` 0x10 afterwards. A start write
       acknowledged before the reset must have raised both ready outputs.
   * - Both together
     - Write, read and start write, in turn, with the ports stopped
     - The access is dropped, the register file is cleared, a read
       acknowledged before the reset returned the old value, and a start
       write starts nothing
   * - ``cfg_rst_n`` alone
     - Write, then read, each in every cycle, while a frame runs
     - A write reads back as the old or the new value and nothing else. It
       takes effect if ``csr_ack`` was high or seen before the reset, and not
       if the reset fell before the first ``cfg_clk`` edge after
       ``csr_req`` rose. A read acknowledged before the reset returned the
       register's value.

With seed 14, 31 of the 38 writes cut by ``cfg_rst_n`` took effect, every one
whose reset fell after the first ``cfg_clk`` edge of the access. The run makes
152 reset points in 53 us of simulated time and took about 2 s in the
simulator.

Each of these checks was seen to fail on a damaged copy of the RTL, in
``reset_sweep`` with seed 13. The damage and what the run reported were:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Damage
     - Failures
   * - The bridge's ``cfg_clk`` half not cleared by ``rst_n``
     - ``csr_ack`` high during the clearing, held writes lost and held reads
       returning the value from before the reset
   * - ``csr_ack`` not gated by ``rst_n``
     - ``csr_ack`` high during a reset, and a held read returning the value
       from before the reset
   * - Register access allowed during the clearing
     - ``csr_ack`` high during the clearing of the opening reset
   * - The bridge's acknowledge register without its reset
     - ``csr_ack`` high during a reset, and a held write lost
   * - Start write acted on while ``ERRORS.RESET`` is set
     - Ready outputs high after a start write caught by ``rst_n``, and
       ``STATUS.STARTED`` set
   * - Seam registers without their reset
     - Geometry read after ``rst_n`` from the random start is not 0
   * - The register file cleared by ``cfg_rst_n``
     - A register reads neither its old nor its written value, and writes
       acknowledged before ``cfg_rst_n`` lost

A ``clk`` half of the bridge that ``cfg_rst_n`` does not clear passed every
check. Such a half follows the request level back to idle, and a write that
had reached its synchronizer takes effect, which the interface allows, so the
difference does not show at the ports.

Short frames
------------

The run ``resync_short`` applies eight reset cases with next frames of one
to three band segments, which ``model/make_cases.py`` writes to
``tests/cases`` like every other case. The run ``resync_all`` runs the
``resync`` run's cases and then those eight. The sign-off command allows
twelve runs, so both design files list ``+test=resync_all +seed=13`` and the
other eleven. The twelve runs take about 70 s together in the sign-off
command's simulator, against its guideline of 40 s.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Case
     - Frames (segments), reset point
     - What is checked
   * - ``resync_next_one``
     - 1, 1, 1, 1, 1, 1; band source run ahead until its port stops, cores
       at core beat 3
     - The band port has taken 1 to 3 beats of frame 1's only segment, tags
       two apart send the core port seeking twice, frames 3 to 5 drain, a
       ``STATUS`` read raised while ``rst_n`` is low
   * - ``resync_next_two``
     - 1, 2, 1, 1, 1; run ahead
     - Frame 1's second segment entered, core port seeks twice, an
       ``ERRORS`` read in the first ``cfg_clk`` cycle after the reset
   * - ``resync_next_three``
     - 1, 3, 1, 1; run ahead
     - One comparison "core", as in release 1.3, a ``DROPPED`` read
   * - ``resync_first_beat``
     - 1, 2, 1, 1; band source offering the first beat of frame 1's last
       segment as the reset falls
     - The beat is refused at the reset and taken after it, a write of
       ``ERRORS.RESET`` and a read
   * - ``resync_mid_segment``
     - all 1; band source at band beat 128, in the middle of frame 0's
       segment
     - The rest of the segment discarded uncounted
   * - ``resync_last_beat``
     - 2, 1, 1, 1; band source offering frame 0's frame end marker
     - The marker refused, frame 1 sought through as well
   * - ``resync_drain_short``
     - 2, 1, 1, 1, 1; during frame 0's drain, band port stopped in frame 1
     - The solver voids frame 0, tags compare two apart
   * - ``resync_both_short``
     - all 1; the point of ``resync_next_one`` with both resets for 10 ns
     - As for ``rst_n``, with a ``STATUS`` read after the resets

Each case compares every solver word with the model's and checks
``DROPPED`` while a port waits and at the end, ``ERRORS``, ``FRAME_COUNT``,
the frames the solver voids, the beat at which each port waits, the band
port's stop and the first register access. A case whose reset falls outside
the model's ranges runs to its end and compares every word, so that frames
paired wrongly show as wrong statistics.

The locked testbench is release 1.4's. Release 1.4 built it from release
1.3's bench with a patch that removed and weakened nothing and added these
cases and the two runs. On release 1.4's commit,
``make eco-bench-release-1.3`` ran the eight cases on release 1.3's RTL and
passed only if ``resync_next_one``, ``resync_next_two``,
``resync_drain_short`` and ``resync_both_short`` failed and the other four
passed, as the short-frame fault predicts. It passed there (run r31's
record), and on release 1.4's RTL, where every case passes, it failed. Five
changes to release 1.4's RTL were each caught by ``resync_all`` in the
simulator: no stop, a stop without the undrained frame, a stop without
``FRAME_LAST``, the band port seeking on tags two apart, and ``TAG_MISMATCH``
set again at the comparison. Release 1.3's RTL is no longer in the tree, so
that comparison runs only from release 1.4's commit, and the five changes
were not repeated on release 2.0's RTL.

Release 2.0 against release 1.4
-------------------------------

Release 2.0 writes release 1.4's metal change into the RTL by hand, and
drops the logic that the change left constant: the port start's tag error
register, which release 1.4 held at 0, its test for a core tag one ahead,
and that register's term in ``ERRORS.TAG_MISMATCH``. ``make equiv-rtl``
proves the RTL equal to release 1.4's changed RTL, whose three differing
modules ``tests/equiv_rtl`` keeps as generated copies, so the proof reads
no history and runs in a shallow clone. Because release 1.4 has one
register more, the proof pairs registers freely and runs in both
directions. Every power-up state of the RTL acts as some power-up state of
release 1.4, and every power-up state of release 1.4 acts as some power-up
state of the RTL once each clock has ticked once. Both hold at all 308
output bits and the 834 input pins of the six memories. The first tick is
left out because the dropped register can power up at 1 and set
``ERRORS.TAG_MISMATCH``. Neither a proof register by register nor a proof
from the reset in both directions could be completed. The proof holds
``scan_en`` and ``scan_mode`` at 0, does not look for glitches or crossings
between the clocks, treats the memories as boxes compared at their pins,
and covers the default ``COLUMNS``. It takes under 3 minutes and runs in
``make test``. Only a proof passes, and an undecided answer fails the
check.

``make equiv-rtl-fault`` must see the proof fail on two damaged copies of
the RTL: the band port's ready without its stop term, and the port start's
tag comparison off by one. It takes about 12 minutes and is not run by
``make test``.

Requirements
------------

Function
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Covered by
   * - Band port of 128 bits, six reconstructed and six original samples a
       beat
     - Every bench run, model test ``test_band_beat_round_trip``, front end
       unit bench
   * - Input buffer of four 256x64 memories holding ping-pong segments of 32
       by 48 samples
     - ``two_frames`` and ``gaps`` (the next frame's segment in the free
       half), ``workload``, front end unit bench
   * - Window and tap former: twelve pair terms and a target difference,
       reordered by the transpose index
     - Model tests ``test_pair_terms``, ``test_pair_terms_at_boundary``,
       ``test_transpose_tables_are_permutations``, front end unit bench,
       ``pictures``
   * - Classifier: class and transpose index from subsampled Laplacian
       gradients as the standard defines them
     - Model tests from ``test_flat_block`` to ``test_class_from_sums``,
       ``test_classification_window``, ``test_boundary_isolates_rows``,
       ``pictures``
   * - Multiply array: 78 autocorrelation and 12 cross-correlation products
       a sample, summed per block, at 12 to 30 columns
     - Multiply array unit bench at 12, 18 and 30 columns, model test
       ``test_product_order``, every bench run at the built 12 columns
   * - Accumulators: 25 classes of 92 48-bit sums in two 256x256 memories,
       five a word, with block partials and core sums added by
       read-modify-write
     - ``collide``, back end unit bench, model test
       ``test_accumulator_wraps_at_48_bits``
   * - Core sums port of 64 bits
     - ``collide``, ``malformed`` (``CORE_INDEX``), model test
       ``test_core_beat_round_trip``
   * - Drain of the merged sums on the 256-bit solver port
     - Every bench run, ``collide`` (``sol_ready`` at random), model test
       ``test_solver_beat_round_trip``
   * - Register port on its own clock: geometry, frame control and status
     - ``registers``, ``two_frames``, ``malformed``, ``reset_cfg``,
       ``reset_sweep``
   * - Every block of the picture counted once between the cores and the
       block
     - Model tests ``test_every_block_counted_once``,
       ``test_double_counted_region_is_detected``,
       ``test_whole_picture_sums``
   * - Results equal the reference model bit for bit
     - Every bench run checks every solver word, model test
       ``test_cases_are_current``

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Covered by
   * - One sample every ``PHASES`` cycles, and at least 138 Msample/s
     - ``workload`` fails if a steady segment interval is more than 8 cycles
       off, and prints the band rate, which the sign-off goal holds to at
       least 138 Msample/s

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Covered by
   * - A reset of one domain alone does what the specification says
     - ``reset_clk``, ``reset_cfg``, ``reset_sweep``, ``resync_all``
   * - No port accepts a transfer while the logic behind it is in reset
     - The port checks of every run (see "Bench runs")
   * - Each reset alone, in mid-traffic
     - ``reset_clk``, ``resync_all``, ``reset_cfg``, ``reset_sweep``
   * - An access in the first cycle after each reset ends
     - ``reset_sweep``, ``reset_cfg``, ``reset_clk``, ``reset_both``
   * - Each reset at the specification's minimum length, alone and together
     - ``reset_clk``, ``reset_cfg``, ``reset_both``, ``reset_sweep``
   * - From a random start state
     - ``reset_sweep``, ``reset_both``
   * - In each cycle of a transfer between clocks
     - ``reset_sweep``
   * - No control output unknown after reset, in a four-state simulation
     - Four-state reset run

Timing and layout targets
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Covered by
   * - ``clk`` at 748 ps at SS with 5% OCV, hold also at FF
     - Sign-off ``slack`` and ``corners``
   * - ``clk`` at 842 ps on the same layout
     - The whole sign-off of the 842 ps grade, ``make signoff GRADE=842``
   * - ``cfg_clk`` at 200 MHz, asynchronous to ``clk``
     - Sign-off ``crossings`` and ``constrained``, the register port runs
       with both clocks at random phases
   * - Setup uncertainty 25 ps, hold 8 ps
     - Sign-off ``sdc`` against the limits
   * - Port budgets: band 547 ps, core sums 340 ps, solver 380 ps, register
       port 2.5 ns
     - Sign-off ``sdc``, ``slack`` and ``clocks`` (port register skew)
   * - Functional and scan shift modes, 16 chains at 100 MHz, full scan with
       gated column clocks
     - Sign-off modes ``func`` and ``shift``, the floorplan check's chain
       count, scan shift run
   * - SLVT at most 32% of cells
     - Layout rule check
   * - Utilization 53% in a 1.2:1 outline fixed at RTL freeze, and 60% in
       the compact derivative's
     - Floorplan check with the outline named (``--outline``), sign-off
       goal on the die area of each configuration
   * - The compact derivative keeps release 2.0's pin order on every edge
     - Floorplan check against release 2.0's abstract (``--pin-order``),
       and its test on two swapped band pins
   * - Islands near the compact derivative's ``port_valid`` and ``ready_q``
     - Spare cell check of the near registers, and its test on a register
       moved away; band port trial (``make eco-trial OUTLINE=compact``)
   * - Signal routing on M1 to M7, supplies on M8 and M9
     - Sign-off ``routing`` limits, floorplan check of the layer settings
   * - Static IR drop within 3% a rail, with 3 mW and 8 mW a memory
     - Sign-off ``ir`` with the memory powers in the limits
   * - Multiply-accumulate stages within 10% of each other
     - Layout rule check on the placed layout in CI, and on the routed layout
       at SS (``make checks-routed``)
   * - Operand, phase and stall registers at most 16 loads each
     - Layout rule check
   * - About 50,000 placed cells
     - Sign-off ``size``
   * - Spare cells for a metal-only fix: the whole mix in every island, tied
       inputs, the spare flip-flops on the chains behind a gate that is shut
       in ``func``, and every control register within 23 um of a whole
       island
     - Spare cell check on the final layout (``make check-spares``, in
       ``make signoff``), its test on a small layout and damaged copies
       (``make test-spares``), scan shift run
   * - Every port end at least 7 ps of hold at FF
     - Sign-off ``slack`` reports, read for each port group in the run
       record; no check fails on it alone

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Covered by
   * - Self-checking top-level testbench, with a sustained workload run that
       measures throughput and gives the activity for power
     - Bench runs, ``workload``, sign-off ``power``
   * - Testbench on RTL and netlists, coverage and mutants
     - Sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``
   * - Equivalence of the last netlist with the RTL
     - ``make equiv``, with ``make equiv-fault`` as its failing case. The
       spare flip-flops and their gates are taken off the placed netlist's
       copy there. Sign-off's ``equiv`` compares the final netlist with the
       netlist after the spares stage, where the spares stand under their
       own names, and ``rtl`` compares it with the RTL
   * - Release 2.0's RTL has release 1.4's function, the metal change
       written into the RTL
     - ``make equiv-rtl``, with ``make equiv-rtl-fault`` as its failing
       case, and ``resync_all``
   * - Scan shift simulation through every chain
     - Scan shift run
   * - Flow checks of floorplan and scan targets in CI
     - ``make checks`` and ``make test-flow-checks``

Design review
-------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Failing case
     - Covered by
   * - Classification ignored the ALF virtual boundaries
     - Model cases ``horizontal`` and ``vertical``, run in ``pictures``,
       model test ``test_boundary_isolates_rows``
   * - The next frame's sums could join the current frame
     - ``two_frames``, with either end marker first and the next frame
       queued
   * - One clock gate per column lost the last products of a block
     - ``gaps``, and the 16 ``rst_n`` points of ``reset_clk`` within one
       block
   * - The stage split could not meet the 10% balance rule
     - Layout rule check of the stages on the routed layout
   * - Handshakes broke at reset, and a registered ``sol_ready`` repeated
       words or halved the drain rate
     - Port checks of every run, ``reset_clk``, ``reset_cfg``,
       ``reset_both``, ``reset_sweep``, ``collide``
   * - The accumulator group did not fit the east third of the core
     - Floorplan check, and the global-route overflow read at placement
   * - The area that the core sums leave out was undefined
     - Model test ``test_every_block_counted_once``
   * - A reset of ``clk`` alone could pair band and core data of different
       frames
     - ``resync_all``, ``malformed`` (``TAG_MISMATCH``), model tests from
       ``test_review_failing_case`` to ``test_wrong_rules_are_caught``
   * - New geometry could not be applied between back-to-back frames
     - Model case and bench run ``two_frames``

The review of the port start change added three cases.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Failing case
     - Covered by
   * - A port could lock on the middle of a frame
     - ``resync_all`` at each reset position, model tests from
       ``test_review_failing_case`` to ``test_tags_two_apart``
   * - A drain cut by a reset left the solver with a frame that never ends
     - ``resync_all`` (case ``resync_drain``, with the solver's count of voided
       frames), ``reset_clk`` (reset C), model test
       ``test_solver_voids_cut_drain``
   * - A start write caught by a reset started the ports on cleared geometry
     - ``resync_all`` (``start_caught``), ``reset_sweep`` (a start write in
       every third cycle of the access under ``rst_n`` and under both),
       model test ``test_start_write_rules``

The review of release 1.4's resynchronization added three more.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Failing case
     - Covered by
   * - A second ``rst_n`` during the ports' first seek could pair frames
       four apart
     - Model tests ``test_second_reset_review_case`` and
       ``test_second_reset_during_first_seek`` (a strict expected failure),
       and case ``resync_restart`` in ``resync_all``, whose sources start
       again. No bench case pulses the second reset (see "Not covered").
   * - The bench could not tell release 1.3 from release 1.4
     - The eight cases of "Short frames" in ``resync_all``. Their failure on
       release 1.3's RTL was shown from release 1.4's commit.
   * - The interface gave only one reason for the band port waiting ahead
     - Model tests ``test_reset_at_any_beat`` and ``test_tags_two_apart``

Not covered
-----------

These are not covered, or only in part:

* A reset in each ``clk`` cycle of the data ports' traffic. ``reset_clk``
  places 16 resets 8 cycles apart in one block period, and ``resync_all``
  one reset at each position of its cases.
* ``cfg_rst_n`` alone from a random start state. The ``clk`` domain is then
  never reset, and the interface gives no outcome for it.
* Resets shorter than 10 ns, and a release of ``rst_n`` within 0.1 ns of a
  ``clk`` edge, for which the interface gives no outcome.
* The resets in ``scan_mode``. Every bench run holds ``scan_mode`` low, and
  the scan shift run holds the resets inactive.
* A random start of the memories in ``workload``, which runs without
  ``+verilator+rand+reset+2`` and so from zeros. The runs other than
  ``reset_sweep`` take the simulator's default seed, which the plusargs do
  not name.
* A second ``rst_n`` during the ports' first seek, where the interface asks
  both sources to start again at one frame's first beat (design review, row
  23). Model test ``test_second_reset_during_first_seek`` is a strict
  expected failure for sources that go on in order, and no bench case pulses
  a second ``rst_n`` then. In release 1.3, model test
  ``test_short_next_frame`` was an expected failure for a next frame of one
  or two segments, and it passes since release 1.4.
* A gate enable's reset term where no port shows its loss: removing the
  reset from the accumulator's address gate, the sequencer's count gate,
  the band input's segment end gate, a tap former slot gate or the window
  former's geometry load register changes no output in the 12 bench runs
  (design review, row 19). Only the equivalence of the placed netlist with
  the RTL sees those terms.
* In the unit testbenches, the port start outcomes "seek again" and "two
  apart" (only the top-level ``resync_all`` run has them), seeks that start
  elsewhere than at a frame's first beat, and unknown values (the unit
  benches run in two states, so their unknown-value checks cannot fire).
* The eight short-frame cases on release 1.3's RTL, which run only from
  release 1.4's commit (see "Short frames"), and the five hand-made changes
  of that section on release 2.0's RTL. ``make equiv-rtl`` stands for them
  on release 2.0.
* A metal change on release 2.0's base layers. No change has its own
  sign-off configuration with a ``[frozen]`` table yet, and ``make
  eco-trial`` sets its trial aside after the stage's own report and timing.
* The interface's edge counts around a drain (the edges at which
  ``DRAINING``, ``BUSY``, ``BAND_DONE``, ``CORE_DONE`` and ``FRAME_COUNT``
  change, counted from the beats offered), the bound on the drain's first
  beat after a frame's end markers, and ``BUSY`` after a band beat discarded
  while the frame before waits for its drain. The bench reads ``STATUS`` and
  ``FRAME_COUNT`` only between events and holds no drain to that bound; these
  statements were written from the RTL and from short simulations of the top
  that are not part of the bench.
* Not applicable to this block: clock-path slew limits (the constraints set
  none), ports on a divided clock, a share of the IR-drop limit between
  levels (the block is flat), and proofs of a 64-bit sum (there are none).
