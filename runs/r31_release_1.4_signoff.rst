r31: sign-off of release 1.4 at 748 ps
======================================

Release 1.4 makes the port start fix of the interface description's section
"Resets" in metal alone, on release 1.3's final database as ``make layout``
rebuilds it (final DEF SHA-256 ``1f9feaca...``, r25 and r26).
``make eco-signoff SIGNOFF_FLAGS=--record`` ran on the main working tree of
commit ``9242383``, whose later commits change documents only, after r30 had
failed on ``record`` alone. It took 42 minutes 48 seconds, the make steps before the
sign-off command included.

.. code-block:: text

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  frozen       3 of 3 items passed, 240 s
    PASS  slack        42 of 42 items passed, 289 s
    PASS  power        4 of 4 items passed, 1010 s
    PASS  clocks       16 of 16 items passed, 1014 s
    PASS  bench        16 of 16 items passed, 1059 s
    PASS  rtl          7 of 7 items passed, 1474 s
            note: not a full proof: 19 of 48358 compare points rest on 20000 random cycles (spare_19_flop_1, spare_20_flop_1, spare_21_flop_1 and 16 more)
    PASS  drc          3 of 3 items passed, 1859 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
    PASS  equiv        6 of 6 items passed, 1983 s
    PASS  mutants      2 of 2 items passed, 2313 s
            note: survivor 100 (control): build/eco/src/rtl/halyard_alf.sv:329: u_back_end.u_accumulator.g_lane[0].u_lane.reset stuck at 0 in 'reset | clearing', in the logic o
    PASS  gatesim      24 of 24 items passed, 2363 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf_eco: 30 passed; not applicable: antenna, levels, faults, record

The project's steps in the same make run:

.. code-block:: text

    Equivalence: synthesis EQUIVALENT, exit 0, 73 s
    Equivalence: layout EQUIVALENT, exit 0, 60 s
    SCAN SHIFT PASS: 16 chains, 15822 flip-flops
    SCAN TEST PASS
    FOURSTATE TEST PASS
    0 of 100 rows failed, tolerance 5 ps

The mutation check's one survivor is release 1.3's, in the logic of the
register bridge's hold-off, which ``make formal-hold-off`` proves equal to
the design from reset. No mutant of the draw fell in the changed lines, so
five changes to them were made by hand and each run through ``resync_all``
in the simulator: no stop, a stop without ``band_last_taken``, a stop without
``current_frame_last``, the band port seeking on tags two apart, and
``TAG_MISMATCH`` set at the comparison again. Each failed the run (a wrong
stop, a time-out with no transfer, a band beat taken before the core port
reached its frame, ``ERRORS`` reading 0x08), so none survives.

The new reset cases on release 1.3's RTL (``make eco-bench-release-1.3``,
in CI's ``make test`` on ``c40af20``) fail where the short-frame fault
predicts, and pass where it does not:

.. code-block:: text

    resync_next_one: 12 failures
    resync_next_two: 6 failures
    resync_drain_short: 8 failures
    resync_both_short: 10 failures
    resync_next_three: 0 failures
    resync_first_beat: 0 failures
    resync_mid_segment: 0 failures
    resync_last_beat: 0 failures
    RELEASE 1.3 FAILS AS PREDICTED: 4 cases fail and 4 pass

In ``resync_next_one`` release 1.3's band port takes 514 beats where release
1.4's stops at 257 to 259, waits at frame 4, seeks as one behind and pairs
band frame 5 with core frame 1, so every solver word of the frames drained
differs; in ``resync_next_two`` the tags stay two apart, ``TAG_MISMATCH`` is
set and no frame drains.

The change
----------

The RTL change (``eco/rtl.patch``) adds one term to the band input's ready
register and changes one transition and one error bit of the port start.
Synthesized alone with ``tools/unit_synth.tcl``, the changed port start has
229 cells against release 1.3's 230 and the changed band input 1,802
against 1,832, with the same 37 and 632 flip-flops, since synthesis
restructures each unit around the change. Written in cells of the mix on
release 1.3's netlist, it takes six logic gates and a tie, and no flip-flop
(specification, section "Release 1.4's metal change"). ``eco/change.tcl``
makes 40 connection edits and 6 new nets, and ``eco/layout.tcl`` routes the
18 nets whose pins changed again, with no router violation and no other net
rewired. The table is written by ``eco/change_table.py`` from the change
script, the final DEF and the layout stage's report:

.. list-table:: Spare cells used by the change, with the cells at the other end of each of their nets
   :header-rows: 1

   * - Cell
     - Island
     - Pins
     - Driven by, distance in um
     - Drives, distance in um
   * - ``spare_11_ao32_0`` (AO32x1_ASAP7_75t_L)
     - 11
     - A1 eco_segment_last, A2 eco_frame_waiting, B1 _015072_, Y eco_band_hold
     - ``spare_11_nor2_0/Y`` 4.3; ``spare_11_inv_0/Y`` 2.1; ``u_port_start.band_state[1]$_DFFE_PP_/QN`` 8.0
     - ``_081880_/D`` 1.2
   * - ``spare_11_inv_0`` (INVx1_ASAP7_75t_L)
     - 11
     - A _015481_, Y eco_frame_waiting
     - ``u_front_end.u_band_input.band_last_taken$_DFFE_PP_/QN`` 15.6
     - ``spare_11_ao32_0/A2`` 2.1
   * - ``spare_11_nor2_0`` (NOR2x1_ASAP7_75t_L)
     - 11
     - A _015544_, B _015653_, Y eco_segment_last
     - ``u_front_end.u_band_input.in_segment$_DFFE_PP_/QN`` 15.5; ``u_front_end.u_band_input.current_frame_last$_DFFE_PP_/QN`` 11.0
     - ``spare_11_ao32_0/A1`` 4.3
   * - ``spare_35_and2_0`` (AND2x2_ASAP7_75t_L)
     - 35
     - A _047818_, B eco_tags_not_two_apart, Y eco_band_state_0
     - ``_080087_/Y`` 9.9; ``spare_35_inv_0/Y`` 0.7
     - ``u_port_start.band_state[0]$_DFFE_PP_/D`` 8.3
   * - ``spare_35_inv_0`` (INVx1_ASAP7_75t_L)
     - 35
     - A _049913_, Y eco_tags_not_two_apart
     - ``_081848_/Y`` 8.4
     - ``spare_35_and2_0/B`` 0.7
   * - ``spare_35_or2_0`` (OR2x2_ASAP7_75t_L)
     - 35
     - A _047822_, B _049913_, Y eco_band_state_1
     - ``_080091_/Y`` 8.7; ``_081848_/Y`` 8.7
     - ``u_port_start.band_state[1]$_DFFE_PP_/D`` 8.9

.. list-table:: Wire of the changed nets
   :header-rows: 1

   * - Net
     - Before, um
     - After, um
     - Added, um
   * - ``_015072_``
     - 11.3
     - 10.9
     - -0.4
   * - ``_015481_``
     - 30.8
     - 44.2
     - +13.4
   * - ``_015544_``
     - 5.9
     - 18.2
     - +12.3
   * - ``_015653_``
     - 2.1
     - 11.3
     - +9.2
   * - ``_047818_``
     - 1.7
     - 10.0
     - +8.3
   * - ``_047822_``
     - 0.5
     - 8.6
     - +8.1
   * - ``_049913_``
     - 13.0
     - 8.9
     - -4.1
   * - ``eco_band_hold``
     - new
     - 1.2
     - +1.2
   * - ``eco_band_state_0``
     - new
     - 8.3
     - +8.3
   * - ``eco_band_state_1``
     - new
     - 8.9
     - +8.9
   * - ``eco_frame_waiting``
     - new
     - 2.1
     - +2.1
   * - ``eco_segment_last``
     - new
     - 4.2
     - +4.2
   * - ``eco_tags_not_two_apart``
     - new
     - 0.9
     - +0.9
   * - ``spare_07_low_0``
     - 6.9
     - 10.9
     - +4.0
   * - ``spare_11_high``
     - 3.6
     - 4.2
     - +0.6
   * - ``spare_11_low_0``
     - 7.5
     - 8.3
     - +0.8
   * - ``spare_11_low_1``
     - 6.0
     - 6.2
     - +0.2
   * - ``spare_35_low_1``
     - 4.6
     - 5.0
     - +0.4
   * - All 18 nets
     -
     -
     - +78.5

Every gate lies in the island nearest the registers that it reads, within
16 um of them and inside the reach bound of 23 um. Islands 11 and 35 keep
21 unused cells each, and every flip-flop keeps its place on its scan
chain: the scan shift run shifts 15,822 flip-flops through the 16 chains of
the routed netlist.

Equivalence
-----------

``make eco-equiv`` compared the changed RTL with release 1.3's synthesized
netlist carrying the same change (its logic spares added by
``eco/synth_spares.py --logic-only``, the edits made by
``eco/apply_change.py``), guided by release 1.3's synthesis stages, and then
that netlist with the routed one: "Equivalence: synthesis EQUIVALENT" and
"Equivalence: layout EQUIVALENT". The changed RTL synthesized again, 47,755
cells against release 1.3's 47,651, is sign-off's synthesized netlist once
``eco/synth_spares.py`` has added release 1.3's 48 spare islands to it, so
that ``equiv`` pairs the unused spare flip-flops by name, which r25 found
undecided without partners. ``equiv`` passed, 6 of 6 items, and ``rtl``
passed against the changed RTL with 19 compare points on random cycles, all
spare flip-flops.

Timing of the changed paths
---------------------------

The change lands on the ``ready_q`` register of the band port, whose paths
from ``band_valid`` have the least slack of the control logic, but through
the gate that already took ``band_state[1]``, a register path. Each changed
path before (release 1.3's layout with r26's parasitics) and after (release
1.4's with r30's), from ``report_checks`` in the timing study's setup:

.. list-table::
   :header-rows: 1

   * - Path
     - SS setup before (ps)
     - SS setup after (ps)
     - FF hold before (ps)
     - FF hold after (ps)
   * - ``band_state[1]`` to ``ready_q``
     - +116.7
     - +117.3
     - +98.8
     - +111.2
   * - ``in_segment`` to ``ready_q``
     - +200.2
     - +183.2
     - +138.5
     - +125.1
   * - ``current_frame_last`` to ``ready_q``
     - no path
     - +342.1
     - no path
     - +113.9
   * - ``band_last_taken`` to ``ready_q``
     - no path
     - +320.5
     - no path
     - +130.5
   * - ``port_valid`` to ``band_state[0]``
     - +312.7
     - +274.9
     - +59.5
     - +56.3
   * - ``port_valid`` to ``band_state[1]``
     - +314.6
     - +273.5
     - +45.0
     - +45.0

The worst band port path, ``band_valid`` to ``port_valid``, stays at
+16.9 ps, and the worst path of every class of the timing study is the same
as r26's within 0.1 ps (setup at SS, ends under 60 ps; hold at FF, ends
under 10 ps), from ``flow/timing_study.tcl`` on the changed layout with r30's
parasitics and ``scripts/path_classes.py``.

Worst slack at each port group, from ``scripts/port_slacks.py``:

.. list-table::
   :header-rows: 1

   * - Port group
     - Corner, check
     - r26 (ps)
     - r31 (ps)
   * - band inputs
     - SS setup
     - +18.7
     - +18.7
   * - band inputs
     - FF hold
     - +8.1
     - +8.1
   * - band outputs
     - SS setup
     - +71.2
     - +71.2
   * - band outputs
     - FF hold
     - +33.3
     - +33.3
   * - core inputs
     - SS setup
     - +56.8
     - +56.7
   * - core inputs
     - FF hold
     - +8.2
     - +8.2
   * - core outputs
     - SS setup
     - +204.6
     - +202.4
   * - core outputs
     - FF hold
     - +67.8
     - +68.8
   * - solver inputs
     - SS setup
     - +42.1
     - +42.1
   * - solver inputs
     - FF hold
     - +18.7
     - +18.7
   * - solver outputs
     - SS setup
     - +198.5
     - +198.5
   * - solver outputs
     - FF hold
     - +37.0
     - +37.0
   * - register port inputs
     - SS setup
     - +2148.6
     - +2148.6
   * - register port inputs
     - FF hold
     - +16.2
     - +16.2
   * - register port outputs
     - SS setup
     - +2327.6
     - +2327.7
   * - register port outputs
     - FF hold
     - +42.3
     - +42.3
   * - scan inputs
     - SS setup
     - +250.2
     - +250.2
   * - scan inputs
     - FF hold
     - +13.3
     - +13.3
   * - scan outputs
     - SS setup
     - +205.2
     - +205.2
   * - scan outputs
     - FF hold
     - +67.7
     - +67.7

The core port's output setup moved by 2.2 ps: the rerouted wires couple to
344 neighbouring nets in the extraction, clock nets among them.

Before and after
----------------

Figures from both runs' ``report.json`` and final DEFs, written by
``scripts/compare_runs.py``, and power by group by
``scripts/power_groups.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r31
   * - Setup, func at SS (ps)
     - +18.7
     - +18.7
   * - Hold, func at SS (ps)
     - +14.5
     - +14.5
   * - Setup, func at TT (ps)
     - +59.8
     - +59.8
   * - Hold, func at TT (ps)
     - +14.0
     - +14.0
   * - Setup, func at FF (ps)
     - +78.7
     - +78.7
   * - Hold, func at FF (ps)
     - +7.9
     - +7.9
   * - Setup, shift at SS (ps)
     - +203.0
     - +203.0
   * - Hold, shift at SS (ps)
     - +14.5
     - +14.5
   * - Setup, shift at TT (ps)
     - +371.0
     - +371.0
   * - Hold, shift at TT (ps)
     - +14.0
     - +14.0
   * - Setup, shift at FF (ps)
     - +462.0
     - +462.0
   * - Hold, shift at FF (ps)
     - +7.9
     - +7.9
   * - Clock period (ps)
     - 748
     - 748
   * - Clock latency at SS (ps)
     - 216.1
     - 216.1
   * - Clock skew (ps)
     - 47.8
     - 47.8
   * - Clock slew (ps)
     - 29.6
     - 29.6
   * - Port register skew (ps)
     - 36.5
     - 36.5
   * - Synthesized cells
     - 50,391
     - 48,901
   * - Placed cells
     - 54,883
     - 54,883
   * - Cell area (um2)
     - 10,019.8
     - 10,019.8
   * - Power (mW)
     - 77.33
     - 77.33
   * - Clock power (mW)
     - 10.05
     - 10.05
   * - Sequential power (mW)
     - 12.33
     - 12.33
   * - Combinational power (mW)
     - 4.52
     - 4.52
   * - Memory power (mW)
     - 50.43
     - 50.43
   * - Leakage (mW)
     - 0.98
     - 0.98
   * - IR drop (%)
     - 1.83
     - 1.83
   * - Band throughput (Msample/s)
     - 222.8
     - 222.8
   * - SLVT share of cells
     - 9.8%
     - 9.8%
   * - LVT share of cells
     - 90.2%
     - 90.2%

.. list-table::
   :header-rows: 1

   * - Group, mW (instances)
     - r26
     - r31
   * - Memories (instances)
     - 22.43 (6)
     - 22.43 (6)
   * - Flip-flops
     - 12.33 (15,732)
     - 12.33 (15,732)
   * - Clock tree buffers
     - 9.34 (1,208)
     - 9.34 (1,208)
   * - Clock gates
     - 0.68 (133)
     - 0.68 (133)
   * - Spare cells
     - 0.03 (1,152)
     - 0.03 (1,152)
   * - Other logic
     - 4.52 (36,658)
     - 4.52 (36,658)
   * - Sum of the instances
     - 49.33
     - 49.33
   * - ``power_mw``
     - 77.33
     - 77.33
   * - ``clock_power_mw``
     - 10.05
     - 10.05
   * - ``sequential_power_mw``
     - 12.33
     - 12.33
   * - ``combinational_power_mw``
     - 4.52
     - 4.52
   * - ``leakage_power_mw``
     - 0.98
     - 0.98

DRC of the changed windows is in run r34.
