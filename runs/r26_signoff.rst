r26: whole sign-off of release 1.3's layout at 748 ps
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the clone of r25, pulled to
commit ``43a1b88``, whose only change from r25's commit is the netlist that
sign-off's ``equiv`` takes as its synthesized netlist. No layout stage ran
again, since no stage's inputs changed. It took 40 minutes 5 seconds.

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  equiv        6 of 6 items passed, 1418 s
    PASS  rtl          7 of 7 items passed, 1481 s
            note: not a full proof: 28 of 48358 compare points rest on 20000 random cycles (spare_19_flop_1, spare_20_flop_1, spare_21_flop_1 and 25 more)
    PASS  drc          3 of 3 items passed, 1388 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1613 s
    PASS  mutants      2 of 2 items passed, 1715 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's steps in the same make run:

.. code-block:: text

    Layout rules of build/flow/legalize.def: worst stage delays lie within 10% of each other (4.6% apart)
    Layout rules of build/flow/final.def: worst stage delays lie within 10% of each other (2.8% apart)
      PASS: SLVT cells are at most 32% of the cells (5385 of 54883, 9.8%)
    Spare cells of build/flow/final.def: all checks passed
      PASS: every control register lies within 23.0 um of a whole island's centre (0 beyond, worst 16.0 um)
    Equivalence: layout EQUIVALENT
    SCAN SHIFT PASS: 16 chains, 15822 flip-flops
    FOURSTATE TEST PASS
    0 of 100 rows failed, tolerance 5 ps
    3 passed, 0 failed   (hold-off proof)

The final DEF's SHA-256 is
``1f9feacae8ecc08b93a2ba10e6848ba67b97c759d478420c5c1adb5f5630fd93``, the
same as r25's, which a metal-only fix starts from.

Before and after
----------------

Figures from both runs' ``report.json`` and final DEFs, written by
``scripts/compare_runs.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r26
   * - Setup, func at SS (ps)
     - +15.9
     - +18.7
   * - Hold, func at SS (ps)
     - +13.0
     - +14.5
   * - Setup, func at TT (ps)
     - +61.9
     - +59.8
   * - Hold, func at TT (ps)
     - +8.6
     - +14.0
   * - Setup, func at FF (ps)
     - +82.3
     - +78.7
   * - Hold, func at FF (ps)
     - +1.8
     - +7.9
   * - Setup, shift at SS (ps)
     - +207.0
     - +203.0
   * - Hold, shift at SS (ps)
     - +13.0
     - +14.5
   * - Setup, shift at TT (ps)
     - +373.2
     - +371.0
   * - Hold, shift at TT (ps)
     - +8.6
     - +14.0
   * - Setup, shift at FF (ps)
     - +463.4
     - +462.0
   * - Hold, shift at FF (ps)
     - +1.8
     - +7.9
   * - Clock period (ps)
     - 748
     - 748
   * - Clock latency at SS (ps)
     - 206.2
     - 216.1
   * - Clock skew (ps)
     - 47.2
     - 47.8
   * - Clock slew (ps)
     - 37.2
     - 29.6
   * - Port register skew (ps)
     - 32.0
     - 36.5
   * - Synthesized cells
     - 47,645
     - 50,391
   * - Placed cells
     - 54,219
     - 54,883
   * - Cell area (um2)
     - 9,902.4
     - 10,019.8
   * - Power (mW)
     - 76.69
     - 77.33
   * - Clock power (mW)
     - 9.17
     - 10.05
   * - Sequential power (mW)
     - 12.32
     - 12.33
   * - Combinational power (mW)
     - 4.76
     - 4.52
   * - Memory power (mW)
     - 50.43
     - 50.43
   * - Leakage (mW)
     - 0.97
     - 0.98
   * - IR drop (%)
     - 1.86
     - 1.83
   * - Band throughput (Msample/s)
     - 222.8
     - 222.8
   * - SLVT share of cells
     - 9.6%
     - 9.8%
   * - LVT share of cells
     - 90.4%
     - 90.2%

Power by group at the workload run, written by ``scripts/power_groups.py``:

.. list-table::
   :header-rows: 1

   * - Group, mW (instances)
     - r19
     - r26
   * - Memories (instances)
     - 22.43 (6)
     - 22.43 (6)
   * - Flip-flops
     - 12.32 (15,732)
     - 12.33 (15,732)
   * - Clock tree buffers
     - 8.47 (1,141)
     - 9.34 (1,208)
   * - Clock gates
     - 0.70 (133)
     - 0.68 (133)
   * - Spare cells
     - 0.00 (0)
     - 0.03 (1,152)
   * - Other logic
     - 4.76 (37,213)
     - 4.52 (36,658)
   * - Sum of the instances
     - 48.69
     - 49.33
   * - ``power_mw``
     - 76.69
     - 77.33
   * - ``clock_power_mw``
     - 9.17
     - 10.05
   * - ``sequential_power_mw``
     - 12.32
     - 12.33
   * - ``combinational_power_mw``
     - 4.76
     - 4.52
   * - ``leakage_power_mw``
     - 0.97
     - 0.98

The clock tree has 1,198 buffers against 1,131 in r19 (the builder's
reports), with 48 more clock gates among its sinks and the placement
changed by the islands. The spare cells draw 0.03 mW, and the tree 0.87 mW
more than r19's.

Hold at the ports
-----------------

``flow/timing_study.tcl`` on the final database with the sign-off run's
fast corner SPEF (r25's extraction of the same layout), sorted by
``scripts/path_classes.py``. Every port end lies above 7 ps, and 44 band
and 15 core inputs lie between 7 and 10 ps, against 133 band port ends
under 10 ps and a worst of +1.8 ps in r19. The scan class here holds the
chains' inner steps, whose worst is +7.8 ps; the scan ports themselves have
+13.3 ps or more.

.. list-table:: Hold at FF in func mode, ends under 10 ps (run r26)
   :header-rows: 1

   * - Class
     - Under 0
     - Under 10 ps
     - Worst (ps)
     - Worst path
   * - Band port
     - 0
     - 44
     - +8.1
     - ``band_data[125]`` to ``u_front_end.u_band_input.port_data[125]$_DFF_P_/D``
   * - Core port
     - 0
     - 15
     - +8.2
     - ``core_data[7]`` to ``u_back_end.u_core_input.port_data[7]$_DFF_P_/D``
   * - Scan ports and chains
     - 0
     - 174
     - +7.8
     - ``u_mac_array.u_flush.partial_q[1146]$_DFF_P_/QN`` to ``u_mac_array.u_flush.partial_q[1956]$_DFF_P_/SI``
   * - Control
     - 0
     - 2
     - +9.3
     - ``u_mac_array.g_column[10].u_column.ring_q[214]$_DFF_P_/QN`` to ``u_mac_array.u_flush.partial_q[295]$_DFF_P_/D``
   * - All
     - 0
     - 235
     - +7.8
     -

Worst setup path by class
-------------------------

The same study at SS with the sign-off run's slow corner SPEF. It reads the
band port's worst path at +16.9 ps where sign-off reads +18.7 ps. The band
port binds, at ``band_valid`` into ``port_valid``, and every other class has
+33 ps or more.

.. list-table:: Setup at SS in func mode, ends under 60 ps (run r26)
   :header-rows: 1

   * - Class
     - Under 0
     - Under 60 ps
     - Worst (ps)
     - Worst path
   * - Band port
     - 0
     - 131
     - +16.9
     - ``band_valid`` to ``u_front_end.u_band_input.port_valid$_SDFF_PP0_/D``
   * - Core port
     - 0
     - 4
     - +54.5
     - ``core_valid`` to ``u_port_start.core_dropped[6]$_DFFE_PP_/D``
   * - Solver port
     - 0
     - 1
     - +40.4
     - ``sol_ready`` to ``u_back_end.u_solver_output.count[1]$_DFF_P_/D``
   * - Memory read
     - 0
     - 12
     - +39.9
     - ``u_back_end.u_accumulator.g_lane[0].u_memory.u_ram/rd_out[4]`` to ``u_back_end.u_accumulator.g_lane[0].u_lane.write_data[39]$_DFF_P_/D``
   * - Classifier and tap former
     - 0
     - 31
     - +33.6
     - ``u_front_end.u_classifier.stage2_magnitude[1][1][1]$_DFF_P_/QN`` to ``u_front_end.u_classifier.gradient_sum[1][13]$_DFF_P_/D``
   * - Window former
     - 0
     - 1
     - +55.2
     - ``u_front_end.u_window_former.block_x[0]$_DFF_P_/QN`` to ``u_front_end.u_window_former.next_skip$_DFFE_PP_/D``
   * - All
     - 0
     - 180
     - +16.9
     -

Spare cells by type and by region (``make check-spares``)
-----------------------------------------------------------

.. code-block:: text

        kind       master                    cells
        flop       SDFHx1_ASAP7_75t_L           96
        gate       ICGx1_ASAP7_75t_L            48
        nand2      NAND2x1_ASAP7_75t_L          96
        nor2       NOR2x1_ASAP7_75t_L           96
        aoi21      AOI21x1_ASAP7_75t_L          48
        oai21      OAI21x1_ASAP7_75t_L          48
        oai22      OAI22x1_ASAP7_75t_L          48
        ao22       AO22x1_ASAP7_75t_L           48
        ao32       AO32x1_ASAP7_75t_L           48
        xor2       XOR2x2_ASAP7_75t_L           48
        xnor2      XNOR2x2_ASAP7_75t_L          48
        and2       AND2x2_ASAP7_75t_L           48
        or2        OR2x2_ASAP7_75t_L            48
        inv        INVx1_ASAP7_75t_L            96
        inv2       INVx2_ASAP7_75t_L            48
        buf        BUFx2_ASAP7_75t_L            48
        buf4       BUFx4_ASAP7_75t_L            48
        tie_low    TIELOx1_ASAP7_75t_L          96
        tie_high   TIEHIx1_ASAP7_75t_L          48
        region      cells islands
        north-west     96       4
        north          96       4
        north-east     48       2
        west          180       8
        centre        188       8
        east          189       8
        south-west    236       9
        south          68       3
        south-east     51       2

Every island holds the whole mix. Memory clock arrivals at the clock tree
stage are in the physical figures page; every memory is ahead of the mean.
Nothing failed, and no check was skipped. The DRC draw of this run is one of
those counted in r29.
