r08: timing ECO stage on the finished layout
============================================

The layout was built with ``make BUILD=build/eco_dev THREADS=3 layout`` from
the working tree at commit ``7614dca`` (RTL of ``033fe51``), with the new ECO
stage (``flow/eco.tcl``), the finishing stage's renamed outputs and the ECO
settings not yet committed. ``make checks-routed`` then ran on the result. The
whole flow took 3 minutes 12 seconds on 3 threads, synthesis included, and the
ECO stage 16 seconds of it by its own clock (19 to 20 seconds with loading). A
second ``make layout`` ran nothing.

The finishing stage now writes ``finish.odb``, ``.def``, ``.v`` and
``.spef``, and the ECO stage reads them and writes ``final.*``, which the
GDS merge and sign-off read as before. The stage times the finished layout on
its extracted wires at SS and FF, repairs whatever misses its aims, routes
the changed nets again and extracts once more. Every change and the slacks
before and after go to ``reports/eco.rpt``.

Cause
-----

The finished layout met hold at FF by only 4.1 ps, on 163 ends under the
repair's aim (121 data pins, 27 scan inputs and 15 memory write data pins).
Hold inside a block reads up to 6 ps worse in a top's flat timing, so the
block is held to 7 ps at FF (``eco_hold_margin``). The worst end was a scan
input:

.. code-block:: text

    u_front_end.u_tap_former.outstanding[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    u_front_end.u_tap_former.stage0_p[3][4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
              4.1   slack (MET)

Fix
---

The ECO put 273 buffers (203 ``BUFx2``, 70 ``BUFx4``) in front of those ends,
resized no cell and moved no cell that was there before. A comparison of the
COMPONENTS of ``finish.def`` and ``final.def`` found all 60,766 logic and tap
cells with the same master and place, and 273 cells more. The 436 nets whose
pins changed were routed again, and no other net's wire changed. The router's
passes left 6, 3 and then no violations, and its check of the final layout
found none. From ``eco.rpt``:

.. code-block:: text

    Before: slow setup 97.0, slow hold 13.1, fast setup 165.3, fast hold 4.1 ps, 0 slew, 0 capacitance, 0 fanout violations
    Repairs: hold
    Hold repair to 7.2 ps on the nets of 163 ends
    hold end u_bridge_cfg.held_write_data[5]$_DFFE_PP_/D 5.8 ps
    added BUFx4_ASAP7_75t_L hold7476 at 88.614 47.520
    rerouted _000619_
    Changes: 273 cells added, 0 resized, 0 removed, 436 nets rerouted, 436 of them for changed pins
    After: slow setup 97.0, slow hold 13.1, fast setup 165.3, fast hold 7.2 ps, 0 slew, 0 capacitance, 0 fanout violations
    Router violations 0, antenna faults 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Finished layout
     - After the ECO
   * - Setup slack at SS / FF (ps)
     - +97.0 / +165.3
     - +97.0 / +165.3
   * - Hold slack at SS / FF (ps)
     - +13.1 / +4.1
     - +13.1 / +7.2
   * - Slew, capacitance and fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - Logic cells, cell area
     - 55,837, 9,969.0 um2
     - 56,110, 9,990.9 um2
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
   * - Routed stage delays at SS (select, multiply, accumulate)
     - not measured
     - 464.3, 462.7, 462.1 ps, 0.5% apart

The hold repair works only on the nets of the ends that miss its aim, with
every cell and every other net held. Left free, it also padded ends that
already met the aim: on the layout of commit ``2df3784`` (+6.0 ps at FF) it
added 1,450 buffers and resized 59 cells for 24 ends, against 24 buffers and
no resized cell when held, which took hold to +7.1 ps.

The repair aims 0.2 ps past the 7 ps margin (``eco_hold_repair_margin``),
because the new buffers' wires are routed after it. On this layout, with the
same repair steps:

.. list-table::
   :header-rows: 1

   * - Repair aim (ps)
     - Buffers
     - Hold at FF once routed (ps)
   * - 7.0
     - 225
     - +6.996
   * - 7.2
     - 273
     - +7.2
   * - 7.3
     - 289
     - +7.3
   * - 7.5
     - 329
     - +7.4

A layout with nothing to repair
-------------------------------

Run again on its own output, the stage found nothing to repair, said so, and
wrote a DEF and netlist equal to its input's, with the database and SPEF
copied. A database that is read and written again differs in its bytes, so it
is copied rather than written. With both hold margins set to 0 on the
finished layout (+4.1 ps), it likewise found nothing to repair, and
``final.def`` and ``final.odb`` equalled ``finish.def`` and ``finish.odb``.
The comparison was seen to fail once: with one row's orientation changed in a
copy of ``finish.def``, the stage stopped with ``nothing was repaired, but
final.def differs from finish.def`` and exit status 1.

Other repairs, run by hand
--------------------------

The setup and limit repairs found nothing to do on this layout, so they were
run on the finished layout from copies of the scripts with changed aims. A
setup margin of 100 ps swapped the threshold voltage of 4 cells and took setup
at SS from +97.0 to +100.3 ps. A fanout limit of 40, added to the
constraints in the copy, gave 208 violations, which 211 buffers and 198
resized cells cleared, and setup at SS fell to +33.7 ps. Both ended with 0
router violations and no unchanged cell moved.

Not checked
-----------

Sign-off did not run on the ECO's layout, so the hold slack that it reads at
FF, and in shift mode, is not known. The flow times the functional mode only.
The router did not stop on a pin without access, so the cure of destroying
those nets' wires and routing again is not written. Timing through the
memories rests on their typical views, derated by 10%, and is an estimate.
