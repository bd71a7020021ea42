r36: whole sign-off of release 2.0 at 748 ps
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the working tree of commit
``ce52946``, in which every layout stage was built again from the RTL of
release 2.0 with the clock tree of run r35's variant h and a
multiply-accumulate repair aim of 485 ps. It took 66 minutes 55 seconds,
the project's own steps included, beside two DRC draws.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 376 s
    PASS  clocks       16 of 16 items passed, 1081 s
    PASS  power        4 of 4 items passed, 1882 s
    PASS  equiv        6 of 6 items passed, 1979 s
    PASS  ir           2 of 2 items passed, 2078 s
    PASS  drc          3 of 3 items passed, 2352 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2833 s
    PASS  gatesim      24 of 24 items passed, 2900 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS halyard_alf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check passed too. The project's steps in the same make run
passed: the floorplan, placement and routed layout rules (stages 6.3% apart
at legal placement and 2.9% routed), the spare cell check, the placed
netlist's equivalence, the scan shift run through 16 chains, the four-state
run, the hand-off views' check (0 of 100 rows failed) and the hold-off
proof. The final DEF's SHA-256 is ``3b3fcb6d...60ece``. The ``goals`` check
held the power goals of release 2.0's configuration: clock power at most
8.2 mW and power at most 75.5 mW.

Before and after
----------------

"1.4" is release 1.4's sign-off (run r31) on release 1.3's base layers
with the metal change, "2.0" this run. Timing is sign-off's on its own
extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r31)
     - 2.0 (r36)
   * - Placed cells, cell area
     - 54,883, 10,019.8 um2
     - 54,783, 9,891.4 um2
   * - Cells synthesized from the RTL
     - 47,755 (the changed RTL)
     - 47,658
   * - Utilization as routed
     - 59.3%
     - 58.8%
   * - Setup at SS, TT, FF, ``func``
     - +18.7, +59.8, +78.7 ps
     - +30.5, +68.3, +90.7 ps
   * - Hold at SS, TT, FF, ``func``
     - +14.5, +14.0, +7.9 ps
     - +21.0, +14.4, +8.4 ps
   * - Setup at SS, hold at FF, ``shift``
     - +203.0, +7.9 ps
     - +203.5, +8.4 ps
   * - Clock latency at SS, skew, slew
     - 216.1, 47.8, 29.6 ps
     - 195.4, 41.1, 37.4 ps
   * - Port register skew (at most 37.4 ps)
     - 36.5 ps
     - 31.4 ps
   * - Power at the workload run, TT
     - 77.33 mW
     - 75.30 mW
   * - Clock power
     - 10.05 mW
     - 7.89 mW
   * - ``clk`` tree buffers (the builder's), all clock buffers
     - 1,198, 1,208
     - 731, 775
   * - Clock buffers' power
     - 9.34 mW
     - 7.26 mW
   * - Hold buffers, their area and power
     - 2,340, 185.5 um2, 0.34 mW
     - 2,252, 186.7 um2, 0.51 mW
   * - Static IR drop on VDD
     - 1.83% (12.8 mV)
     - 1.70% (11.9 mV)
   * - Band throughput
     - 222.8 Msample/s
     - 222.8 Msample/s
   * - SLVT share of cells
     - 9.8%
     - 7.3%
   * - Signal wire, vias
     - 448,759 um, 567,385
     - 437,446 um, 557,264
   * - Coverage, mutants
     - 99.7% and 99.0%; 100% and 95%
     - 99.7% and 99.0%; 100% and 95%

The clock tree by level, walked from the ``clk`` port on each final
database (``flow/clock_levels.tcl``). Level 0 is the port's net; a level
counts the cells driven from the level before, with the mean fan-out of
their output nets and the routed wire of the level's nets. "Early" counts
the early branches' cells of release 2.0 and the early leaf and memory
buffers of release 1.4.

.. list-table::
   :header-rows: 1

   * - Level
     - 1.4: buffers, gates, early cells
     - 1.4: mean fan-out, wire (um)
     - 2.0: buffers, gates, early cells
     - 2.0: mean fan-out, wire (um)
   * - 0
     - 1, 0, 0
     - 6.0, 116
     - 1, 0, 1
     - 5.5, 73
   * - 1
     - 6, 0, 0
     - 3.5, 219
     - 9, 0, 2
     - 1.8, 108
   * - 2
     - 20, 1, 0
     - 2.5, 525
     - 17, 1, 2
     - 3.5, 598
   * - 3
     - 45, 7, 1
     - 2.6, 767
     - 49, 15, 5
     - 3.4, 1,352
   * - 4
     - 47, 77, 14
     - 3.9, 1,274
     - 117, 111, 5
     - 13.8, 1,606
   * - 5
     - 352, 52, 0
     - 12.9, 4,694
     - 549, 54, 2
     - 21.5, 9,637
   * - 6
     - 695, 44, 0
     - 14.7, 11,805
     - 0, 0, 9
     - 14.3, 20,360
   * - 7
     - 22, 0, 0
     - 14.6, 17,730
     - 0, 0, 1
     - 1.0, 252
   * - 8 to 10
     - none
     - 0, 391
     - 0, 0, 2
     - 52 in all

Release 2.0's tree is one level shallower, its leaves drive 21.5 sinks on
average against 12.9 to 14.7, and its clock wire is 34,000 um against
37,500 um.

The memories at the clock tree stage, SS, against the mean of the ``clk``
registers (the stage's own report): release 2.0's branches put them 54.7 to
68.1 ps ahead (``g_lane[0]`` 65.6, ``g_lane[1]`` 63.1, ``g_half[0]`` original
68.1 and reconstructed 54.7, ``g_half[1]`` 63.2 and 62.8), against 22.0 to
49.4 ps in release 1.3's layout, which release 1.4 keeps. The band port's
data registers stood 31.1 ps ahead and its valid and ready registers
14.4 ps, and the ECO stage read the largest port register lead on the final
layout as 33.6 ps.

Power by group, from the power check's instance table
(``scripts/power_groups.py``):

.. list-table::
   :header-rows: 1

   * - Group, mW (instances)
     - 1.4 (r31)
     - 2.0 (r36)
   * - Memories (instances)
     - 22.43 (6)
     - 22.44 (6)
   * - Flip-flops
     - 12.33 (15,732)
     - 12.32 (15,733)
   * - Clock tree buffers
     - 9.34 (1,208)
     - 7.26 (775)
   * - Clock gates
     - 0.68 (133)
     - 0.60 (133)
   * - Spare cells
     - 0.03 (1,152)
     - 0.03 (1,152)
   * - Hold buffers
     - 0.34 (2,340)
     - 0.51 (2,252)
   * - Other logic
     - 4.18 (34,318)
     - 4.14 (34,738)
   * - ``power_mw``, with the memories' assumed power
     - 77.33
     - 75.30

The hold buffers are as many as before and take the same area, but more of
them are ``BUFx4_ASAP7_75t_L`` (774 against 510) and they draw 0.17 mW more.
The tree's 2.1 mW saving pays for them.

Worst slack at the ports by group (``scripts/port_slacks.py``), ``func``:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS, 1.4 / 2.0 (ps)
     - Hold at FF, 1.4 / 2.0 (ps)
   * - Band inputs
     - +18.7 / +30.5
     - +8.1 / +10.7
   * - Band outputs
     - +71.2 / +93.0
     - +33.3 / +28.1
   * - Core inputs
     - +56.7 / +80.3
     - +8.2 / +18.0
   * - Core outputs
     - +202.4 / +230.9
     - +68.8 / +60.1
   * - Solver inputs
     - +42.1 / +78.7
     - +18.7 / +18.9
   * - Solver outputs
     - +198.5 / +183.0
     - +37.0 / +41.7
   * - Register port inputs
     - +2,148.6 / +2,081.7
     - +16.2 / +11.6
   * - Register port outputs
     - +2,327.7 / +2,330.1
     - +42.3 / +42.5
   * - Scan inputs
     - +250.2 / +257.5
     - +13.3 / +15.0

Worst setup path by class at SS, from timing studies on each run's own SS
extraction (``flow/timing_study.tcl``, ``scripts/path_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.4 (ps)
     - 2.0 (ps)
     - 2.0's worst path
   * - Band port
     - +16.9
     - +29.6
     - ``band_valid`` to ``port_valid``
   * - Core port
     - +54.4
     - +76.2
     - ``core_valid`` to ``u_port_start.core_dropped[1]``
   * - Solver port
     - +40.4
     - +77.7
     - ``sol_ready`` to ``output_beat[193]``
   * - Clock gate enables
     - +135.7
     - +145.5
     - reset synchronizer to ``u_flush_gate``
   * - Memory read
     - +39.9
     - +86.5
     - ``g_lane[0]`` ``rd_out[145]`` to ``write_data[191]``
   * - Memory write
     - +103.3
     - +121.4
     - ``pending_lane`` to ``g_lane[1]`` ``addr_in[6]``
   * - Multiply stages
     - +89.4
     - +72.8
     - ``energy_q[0]`` to ``energy_q[23]``
   * - Classifier and tap former
     - +33.6
     - +47.6
     - ``stage2_negative`` to ``gradient_sum[1][15]``
   * - Window former
     - +55.2
     - +48.0
     - ``block_x[0]`` to ``next_skip``
   * - Accumulator lanes
     - +89.1
     - +76.9
     - ``add_address[2]`` to ``request_operand[48]``
   * - Control
     - +81.3
     - +47.1
     - ``buffer_count[1]`` to ``request_address[7]``

Spare cells
-----------

The spares stage placed 48 islands (33 on the grid, 9 at groups of control
registers, 4 within reach of the rest and 2 to make up the count), and
``make check-spares`` passed on the final DEF with every one of the 287
control registers within 15.4 um of a whole island
(``u_mac_array.u_flush.count_q[12]``; release 1.3's worst was 16.0 um).

.. list-table:: Spares by region (islands)
   :header-rows: 1

   * - Region
     - West
     - Centre
     - East
   * - North, 1.3 and 1.4 / 2.0
     - 4 / 4
     - 4 / 4
     - 2 / 2
   * - Middle
     - 8 / 9
     - 8 / 7
     - 8 / 8
   * - South
     - 9 / 10
     - 3 / 2
     - 2 / 2

The trial metal change (``make eco-trial``, ``eco/trial_band_port.tcl``)
on a copy of the final database put the ``AND2x2_ASAP7_75t_L`` of island
40 between ``port_valid``'s hold buffer and its data input, and that of
island 45 between ``ready_q``'s next-state gate and its data input, each
with its second input on its island's tie-high net. The metal change stage
routed the 8 changed nets with 20.3 um of added wire and no router
violation, and its report on the copy's extracted wires reads:

.. code-block:: text

    ECO: setup slack at SS to u_front_end.u_band_input.port_valid$_SDFF_PP0_/D: 3.1 ps
    ECO: setup slack at SS to u_front_end.u_band_input.ready_q$_DFF_P_/D: 16.3 ps

against +29.6 and +35.6 ps before the trial in the timing study (+16.9 and
+26.7 ps in release 1.4). The gates stand 9.6 and 0.9 um from the
registers that they drive. The copy was then set aside. On the layout
before the last repair aim change the same trial read -2.3 ps at
``ready_q``, since the valid and ready registers were clocked 30 ps ahead
there. The fix was the valid and ready registers' window, 10 to 25 ps
ahead, which also took the hold buffer off ``band_ready`` (design review,
row 31), and not a place of the islands, which already stood within 9.1
and 1.5 um.

DRC
---

This run's own draw checked 68 of the 340 windows with no judged marker.
The draws on release 2.0's GDS are counted in run r39.

Not run or weak
---------------

* Setup of a fix of two gates or more in ``port_valid``'s cone was not
  tried. The trial left 3.1 ps.
* The clock tree stage judges its windows at SS on estimated wires and not
  as the clock check does at every corner (design review, row 28). The ECO
  stage's largest port register lead and this run's ``clocks`` check are
  the judges.
* The hand-off models read 5.2 to 7.1 ps less hold at ``sol_ready`` than
  flat timing, a listed and pessimistic difference whose part from the
  clock pin's lumped load was not measured apart.
