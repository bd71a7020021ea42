r43: whole sign-off of the compact derivative at 748 ps
=======================================================

``make signoff OUTLINE=compact SIGNOFF_FLAGS=--record`` ran on the working
tree of commit ``c980263``, on the layout of run r42's attempt B, rebuilt
in ``build/compact`` (final DEF SHA-256 ``f7b638c366c95a61``). It took 53
minutes 28 seconds, the project's own steps included, beside two DRC
draws and the hold-off proof of another build.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 376 s
    PASS  clocks       16 of 16 items passed, 1240 s
    PASS  power        4 of 4 items passed, 1111 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  equiv        6 of 6 items passed, 1384 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 2226 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check passed too, ``lock`` among them with the derivative's
locked limits, and ``goals`` held the die area goal of 29,124.3 to
29,124.7 um2 and release 2.0's power goals (at most 75.5 mW, clock power at
most 8.2 mW). The project's steps in the same make run passed: the
floorplan check with the derivative's outline and release 2.0's pin order,
the placement rules (stages 6.4% apart at legal placement, 2.0% routed),
the spare cell check with the near islands, the flow check tests on the
derivative's layout, the placed netlist's equivalence, the scan shift run
through 16 chains of 15,823 flip-flops, the four-state run, the hand-off
views' check (0 of 100 rows failed) and the hold-off proof.

Before and after
----------------

"2.0" is release 2.0's sign-off (run r36), "compact" this run. Timing is
sign-off's on its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r36)
     - Compact (r43)
   * - Die, core
     - 198.288 x 165.78 um (32,872.2 um2), 193.968 x 161.46 um
     - 186.624 x 156.06 um (29,124.5 um2), 182.304 x 151.74 um
   * - Placed cells, cell area
     - 54,783, 9,891.4 um2
     - 54,553, 9,908.9 um2
   * - Cells after the spares stage (synthesized, scan and spares)
     - 50,289
     - 50,259
   * - Utilization as routed (cells, taps and memories over the core)
     - 58.8%
     - 66.6%
   * - Global route overflow, before and after its repair
     - M6 4; none
     - none; none
   * - Global route usage after repair, M2 to M7
     - 13.1, 22.4, 29.4, 13.2, 27.4, 15.6%
     - 16.0, 27.5, 34.2, 15.8, 31.5, 19.1%
   * - Routed wire M2 to M7, total
     - 61,246, 104,323, 92,885, 72,312, 71,246, 35,434 um; 437,446 um
     - 57,667, 105,327, 92,012, 76,606, 74,833, 41,138 um; 447,582 um
   * - Setup at SS, TT, FF, ``func``
     - +30.5, +68.3, +90.7 ps
     - +26.0, +62.6, +84.1 ps
   * - Hold at SS, TT, FF, ``func``
     - +21.0, +14.4, +8.4 ps
     - +21.6, +14.4, +7.9 ps
   * - Setup at SS, TT, FF, ``shift``
     - +203.5, +370.4, +461.7 ps
     - +196.6, +365.6, +457.9 ps
   * - Hold at SS, TT, FF, ``shift``
     - +21.0, +14.4, +8.4 ps
     - +21.6, +14.4, +7.9 ps
   * - Clock latency at SS, skew, slew
     - 195.4 ps, 41.1 ps, 37.4 ps
     - 201.9 ps, 41.4 ps, 35.2 ps
   * - Port register skew at SS, TT, FF (at most 37.4 ps)
     - 31.4, 25.2, 22.9 ps
     - 30.9, 25.4, 23.0 ps
   * - Power, clock power
     - 75.30 mW, 7.89 mW
     - 75.32 mW, 7.83 mW
   * - Static IR drop, VDD and VSS
     - 1.70% (11.9 mV), 1.07%
     - 1.64% (11.5 mV), 1.62% (11.4 mV)
   * - Band throughput
     - 222.8 Msample/s
     - 222.8 Msample/s
   * - SLVT share of cells
     - 7.3%
     - 9.2%
   * - ``rtl`` compare points on random cycles
     - 36 of 48,367
     - 33 of 48,364

The IR drop on VSS rose from 1.07 to 1.62%: its worst node lies at
``memory_clock_buffer_4`` beside the eastern input buffer pair, which now
stands at the east edge, 19 um from the nearest north M8 strap of VSS.
VDD's worst node is inside ``g_half[1].u_reconstructed``.

Worst slack at the ports by group, ``func`` (``scripts/port_slacks.py``):

.. list-table::
   :header-rows: 1

   * - Port group
     - SS setup, 2.0 and compact (ps)
     - FF hold, 2.0 and compact (ps)
   * - Band inputs
     - +30.5, +26.0
     - +10.7, +11.7
   * - Band outputs
     - +93.0, +82.1
     - +28.1, +33.5
   * - Core inputs
     - +80.3, +68.5
     - +18.0, +14.5
   * - Core outputs
     - +230.9, +222.7
     - +60.1, +60.1
   * - Solver inputs
     - +78.7, +71.5
     - +18.9, +17.9
   * - Solver outputs
     - +183.0, +187.8
     - +41.7, +34.7
   * - Register port inputs
     - +2,081.7, +2,128.8
     - +11.6, +9.8
   * - Register port outputs
     - +2,330.1, +2,321.3
     - +42.5, +42.9
   * - Scan inputs
     - +257.5, +238.1
     - +15.0, +14.4
   * - Scan outputs
     - +225.5, +214.7
     - +76.2, +75.3

Every port end keeps at least 9.8 ps of hold at FF (at least 7 ps asked).

Worst setup path by class at SS, from timing studies on each layout's own
extraction (``flow/timing_study.tcl``, ``scripts/path_classes.py``), which
read the worst path 2.7 ps lower than sign-off here:

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0 (ps)
     - Compact (ps)
     - Compact's worst path
   * - Band port
     - +29.6
     - +23.3
     - ``band_valid`` to ``ready_q``
   * - Core port
     - +76.2
     - +65.1
     - ``core_data[60]`` to ``u_port_start.core_state[0]``
   * - Solver port
     - +77.7
     - +65.6
     - ``sol_ready`` to ``u_solver_output.count[0]``
   * - Clock gate enables
     - +145.5
     - +110.6
     - ``u_clk_reset_sync.stage3`` to a tap former slot gate
   * - Memory read
     - +86.5
     - +60.1
     - ``g_lane[1]`` memory to its lane's ``write_data``
   * - Memory write
     - +121.4
     - +94.1
     - ``u_solver_output.count[0]`` to ``g_lane[0]``'s address
   * - Multiply stages
     - +72.8
     - +79.6
     - ``sample_energy_q`` to ``energy_q``
   * - Classifier and tap former
     - +47.6
     - +41.3
     - ``pad_next_line`` to a stage 1 sum
   * - Window former
     - +48.0
     - +71.3
     - ``block_x`` to ``next_skip``
   * - Accumulator lanes
     - +76.9
     - +72.5
     - a lane's ``request_address`` to ``request_operand``
   * - Control
     - +47.1
     - +61.2
     - ``buffer_count`` to ``request_address`` of the core input

Clock tree
----------

The tree builder inserted 735 buffers (731 in release 2.0), and the early
branches hold 44 cells as before. The tree by level, walked from the
``clk`` port on each final database (``flow/clock_levels.tcl``); a level
counts the buffers, gates and early branch cells driven from the level
before, with their mean fan-out and the level's routed wire:

.. list-table::
   :header-rows: 1

   * - Level
     - 2.0: buffers, gates, early, fan-out, wire (um)
     - Compact: buffers, gates, early, fan-out, wire (um)
   * - 0
     - 1, 0, 1, 5.5, 73
     - 1, 0, 1, 8.5, 95
   * - 1
     - 9, 0, 2, 1.8, 108
     - 14, 1, 2, 2.8, 271
   * - 2
     - 17, 1, 2, 3.5, 598
     - 26, 19, 2, 3.5, 860
   * - 3
     - 49, 15, 5, 3.4, 1,352
     - 51, 110, 4, 4.2, 1,696
   * - 4
     - 117, 111, 5, 13.8, 1,606
     - 637, 51, 6, 22.0, 7,191
   * - 5
     - 549, 54, 2, 21.5, 9,637
     - 18, 0, 2, 18.6, 22,701
   * - 6 and on
     - 0, 0, 12, -, 20,663
     - 0, 0, 12, -, 1,075

The derivative's tree reaches most leaves one level earlier. Its latency
at SS is 6.5 ps longer.

At the clock tree stage, SS, against the mean of the ``clk`` registers:
``g_lane[0]`` 66.0, ``g_lane[1]`` 64.5, ``g_half[0]`` original 55.4 and
reconstructed 55.9, ``g_half[1]`` 59.6 and 58.8 ps ahead, every memory in
its window of 55 to 85 ps. The band data branch stood 32.0 ps ahead
(window 20 to 34 ps), its earliest register 34.1 ps (stop at 36 ps), and
the valid and ready branch 20.3 ps. The ECO stage read the largest port
register lead on the final layout as 33.9 ps, and sign-off's port register
skew is 30.9 ps.

Power by group, from the power check's instance table
(``scripts/power_groups.py``):

.. list-table::
   :header-rows: 1

   * - Group, mW (instances)
     - 2.0 (r36)
     - Compact (r43)
   * - Memories
     - 22.44 (6)
     - 22.44 (6)
   * - Flip-flops
     - 12.32 (15,733)
     - 12.30 (15,733)
   * - Clock tree buffers
     - 7.26 (775)
     - 7.16 (780)
   * - Clock gates
     - 0.60 (133)
     - 0.64 (133)
   * - Spare cells
     - 0.03 (1,152)
     - 0.03 (1,152)
   * - Hold buffers
     - 0.51 (2,252)
     - 0.55 (2,686)
   * - Other logic
     - 4.14 (34,738)
     - 4.20 (34,069)

The derivative takes 434 more hold buffers, most of them at the clock tree
stage (1,016 there), since its band data branch stands lower in its
window.

Spare cells
-----------

The spares stage placed 48 islands (28 on the grid, 7 at groups of
control registers, 2 near ``port_valid`` and ``ready_q``, 2 within reach
of the rest and 9 to make up the count). ``make check-spares`` passed with
every one of the 287 control registers within 10.9 um of a whole island
(``u_core_input.buffer_write_pointer``; 15.4 um in release 2.0), and
``port_valid`` and ``ready_q`` 0.2 and 1.0 um from islands 35 and 36.

.. list-table:: Islands by region
   :header-rows: 1

   * - Region
     - 2.0
     - Compact
   * - West part
     - 26
     - 27
   * - North of the accumulators
     - 8
     - 9
   * - Accumulator channel
     - 3
     - 0
   * - Solver strip
     - 2
     - 3
   * - North-west strip
     - 2
     - 2
   * - Band pin gap (compact: with the old north-east corner)
     - 4
     - 5
   * - North-east corner
     - 2
     - (joined to the gap)
   * - West input buffer channel
     - 1
     - 2

No island stands in the derivative's accumulator channel, as the review
predicted (row 39). The lanes' control registers there still lie within
the 10.9 um above.

The trial metal change (``make eco-trial OUTLINE=compact``,
``eco/trial_band_port_compact.tcl``) on a copy of the final database put
island 35's ``AND2x2_ASAP7_75t_L`` in front of ``port_valid``'s data input
and island 36's in front of ``ready_q``'s, each with its second input on
its island's tie-high net. The metal change stage routed the 8 changed
nets with 3.9 um of added wire and no router violation:

.. code-block:: text

    ECO: setup slack at SS to u_front_end.u_band_input.port_valid$_SDFF_PP0_/D: 21.1 ps
    ECO: setup slack at SS to u_front_end.u_band_input.ready_q$_DFF_P_/D: 1.0 ps

against +3.1 and +16.3 ps in release 2.0. ``ready_q`` stands at the band
port's worst path, so one gate there leaves 1.0 ps. The copy was then set
aside.

DRC
---

This run's own draw checked 61 of the derivative's windows with no judged
marker. The draws on the derivative's GDS are counted in the README's DRC
row.

Not run or weak
---------------

* The timing study's path classes are the flow's extraction and read the
  worst path 2.7 ps lower than sign-off.
* One gate in ``ready_q``'s cone leaves 1.0 ps of setup at SS; a fix of two
  gates there has no room.
* The derivative's VSS drop rose to 1.62%; the drop map was not read
  beyond its worst node.
