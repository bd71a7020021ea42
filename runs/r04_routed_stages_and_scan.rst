r04: routed stage balance, scan order and port buffers
======================================================

Every row below was built with ``make layout`` and ``make checks-routed`` at
the RTL of commit ``816fd45``, from the flow of the commit named. Seed 1 is the
flow's own ``placement_seed``. Some rows were built in scratch copies of the
checkout on 4 threads, which gave the same layout as 8 threads wherever both
were run. Figures come from the flow's own final report (``final.rpt``, slow
corner setup, fast corner hold, extracted wires) and from ``make
checks-routed``, which times the multiply-accumulate stages at the slow corner
on the final database and its SPEF.

Stage balance
-------------

With the flow of ``9d28c25`` the routed stages were 525.7, 656.5 and 583.9 ps,
24.9% apart against the 10% rule. Synthesis had built them within 4.3% of each
other (365, 381 and 369 ps on its netlist without wires, at the RTL of
``7da12a5``), but their paths have
over 200 ps of setup slack at the period, so no repair step looked at them. The
scan flip-flops, the wires, and area recovery before routing left weak drivers
on long wires:

.. code-block:: text

    u_mac_array.g_column[7].u_column.negative_q[2]$_DFF_P_/CLK    227.88
    ..._069042_/Y (INVx1_ASAP7_75t_L)                     66.60   372.74
    ..._069103_/CON (FAx1_ASAP7_75t_L)                    80.79   509.03
    ..._069105_/CON (FAx1_ASAP7_75t_L)                    93.09   761.22
    u_mac_array.g_column[7].u_column.sum_q[8]$_DFF_P_/D           852.00
    slack (MET)                                                   149.69

Each repair step now presses the three stages to one flow-only aim of 500 ps
(``mac_stage_repair_aim``) with a ``set_max_delay`` that is taken off again
before any report. The sign-off constraints are unchanged. Every cell outside
the stages' logic is held during that repair, because a repair that saw the
aims missed resized the whole design for area and lost 16 to 53 ps of setup
slack elsewhere. A second repair then works on the rest with the stage logic
held. The RTL was not changed.

Scan order and hold buffers
---------------------------

The chains ran in 15 thin stripes, and 55% of the chain steps joined flip-flops
on different clock tree leaves. Those steps took all the hold buffers on scan
inputs (3,774 of them), and steps within a leaf took none. The stitch now
orders each clock branch (the free clock or one clock gate's output) in groups
of ``clock_cluster_size`` flip-flops by place, then cuts the order into
chains, and runs each chain in the direction that puts its ends nearer its
ports. A quarter of the steps still cross leaves, mostly between neighbouring
leaves of one branch, and few of these need a buffer.

The chains now start far from the south-east corner where the scan inputs
stand. Such a port's long wire had at least 5.8 ps less hold slack at the fast
corner on the routed layout than on the global routes (-0.5 ps at seed 2), which
running each chain from its nearer end cured.

Port buffers and setup margin
-----------------------------

The buffers on the switching ports moved from the clock tree stage to legal
placement, where they are placed beside their pins (3.0 um median) and repaired
with the rest. The repair on the global routes aimed 5 ps past the target,
found nothing to repair and left the classifier's adder paths near +63 ps. At
80 ps (``route_setup_margin``) it took them to +101 ps for 43 um2 more cell
area.

Results
-------

.. list-table:: Seed 1
   :header-rows: 1

   * - Flow
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Stages (ps)
     - Hold buffers (on scan inputs)
     - Cells
   * - Before, ``9d28c25``
     - +77.7
     - +5.1
     - 525.7, 656.5, 583.9 (24.9%)
     - 5,023 (3,779)
     - 58,571
   * - Stage repair, ``00f8167``
     - +62.1
     - +4.2
     - 455.5, 459.7, 456.2 (0.9%)
     - 4,852 (3,714)
     - 58,531
   * - Scan order by leaf groups, ``e7ed402``
     - +67.6
     - +5.5
     - 458.6, 463.8, 465.5 (1.5%)
     - 2,125 (383)
     - 55,721
   * - Port buffers at legalization, ``ae38216``
     - +64.2
     - +6.1
     - 466.2, 470.9, 476.0 (2.1%)
     - 2,534 (456)
     - 56,121
   * - Setup margin 80 ps on global routes, ``66ba35f``
     - +94.9
     - +5.4
     - 473.9, 488.2, 478.1 (3.0%)
     - 2,352 (236)
     - 56,170
   * - Chains run from their nearer end, ``544c081``
     - +93.6
     - +6.1
     - 487.0, 498.1, 498.2 (2.3%), fanout 17
     - 2,175 (407)
     - 55,932
   * - Register nets held in the stage repair, ``7d64d42``
     - +91.8
     - +6.0
     - 458.8, 469.3, 469.0 (2.3%)
     - 2,373 (342)
     - 56,095

.. list-table:: Seeds 2 and 3
   :header-rows: 1

   * - Flow
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Stages apart
     - Hold buffers
   * - Before, ``9d28c25``
     - +66.3, +58.8
     - +3.0, -4.1
     - 14.8%, 23.4%
     - 5,014, 4,783
   * - ``7d64d42``
     - +96.4, +97.8
     - +5.5, +4.7
     - 4.6%, 2.8%
     - 2,424, 2,195

At ``7d64d42`` the routed checks pass at all three seeds: no operand, phase or
stall register drives over 16 loads, the SLVT share is 6.1 to 8.2% and the
utilization 58.9 to 59.0%. The router left no violations and no antenna faults.

What failed
-----------

- At the RTL of ``7da12a5``, where the old flow gave +73.2 ps, aiming the
  stages inside the one setup repair with nothing held met the aims but left
  worst setup slack at +20.6 ps, and a second repair with the aims, still with
  nothing held, left +37.1 ps.
- From ``00f8167`` to ``544c081`` the stage repair could join rebuilt select
  logic to a register copy that already had 16 loads. The routed fanout check
  failed with 17 at one of the three seeds with ``00f8167`` and at two with
  ``544c081``, until ``7d64d42`` held those nets.
- A hold margin of 10 ps on the global routes also cured the port's wire, but
  added 1,100 to 1,400 hold buffers.

What was not checked: the sign-off command was not run on these layouts, nor
the equivalence check of the routed netlist. The scan shift test passed on the
placed netlist of ``7d64d42`` at seed 1.
