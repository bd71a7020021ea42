r09: overflow of the last global route
======================================

The layout was built with ``make BUILD=build/phys_dev/route_after THREADS=4
route`` from the working tree at commit ``d5dae26`` (RTL of ``033fe51``), with
the change to ``flow/route.tcl`` below not yet committed, and then on to
``final.def``. The route stage of the same tree without the change is the
baseline. Both builds ran on 4 threads with placement seed 1 and gave the same
placement, the same routes and the same slacks.

Cause
-----

Earlier records give the overflow of the last global route as one track. That
figure is the last overflow line in the route stage's log, and it belongs to
the first global route, before its last round:

.. code-block:: text

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-0102] Start extra iteration 5/50
    [INFO GRT-0111] Final number of vias: 477445
    ...
    Total          3832741        764631           19.95%             0 /  0 /  0

The fifth round clears the edge, and the final congestion report of that route
shows no overflow on any layer. The incremental route after the repair printed
no congestion report at all, so the log held no figure of its own for the last
route. Neither global route accepts congestion (no ``-allow_congestion``), so
either would have stopped the stage on any overflow left at its end.

The edge that kept one track through rounds two to four is a horizontal edge at
x 118.0 to 118.6 um, y 127.7 to 131.1 um. It lies at the east end of the band
input region, in the halo on the west side of the input buffer memory
``g_half[1].u_original`` (placed at 118.8, 121.6 um, mirrored, with its pins on
the east side). The memory's obstruction covers M1 to M4, so the edge has 6
horizontal tracks, against 11 to 16 at the other edges that overflowed in the
first rounds. The nets that
crowded it cross the memory from logic west of it to logic east of it (such as
``_030839_``, from an AND2 at 116.3, 126.1 um to an AO21 at 139.8, 131.5 um),
together with a scan enable leaf buffer. The edges were read from per-round
congestion reports (``-congestion_report_iter_step 1``) in a scratch copy of
the stage, which routed exactly as the stage does. After the repair the
tightest area is at 136.8, 62.7 um, in the channel between the two accumulator
memories, at 96% of what detailed routing can fill.

Fix
---

No blockage, padding or layer adjustment was added, since the global routes
end without overflow. The incremental route now runs with ``-verbose``, so the
route stage's log ends with its final congestion report, which is the overflow
that detailed routing starts from:

.. code-block:: text

    [INFO GRT-0009] rerouting 0 nets.
    [INFO GRT-0096] Final congestion report:
    ...
    Total          3832139        767513           20.03%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (136.8, 62.7) (139.1, 65.0) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

The option only prints, and every route, slack and router count below is the
same in both builds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Last overflow line in the log (first global route, before its last round)
     - 1 track on 1 edge
     - 1 track on 1 edge
   * - Overflow at the end of the first global route
     - 0
     - 0
   * - Overflow at the end of the route after repair
     - not printed
     - 0 on every layer
   * - Tightest area after repair
     - not printed
     - 96%
   * - Setup and hold at SS after repair on the global routes (ps)
     - +91.6, +23.0
     - +91.6, +23.0
   * - Setup and hold at FF after repair on the global routes (ps)
     - +162.4, +5.0
     - +162.4, +5.0
   * - Router violations, first iteration and end
     - 4,258 and 0
     - 4,258 and 0

The layout of the change went on through the finishing and ECO stages to 0
router violations and 0 antenna faults, with 97.0 ps of setup slack at SS and
7.2 ps of hold slack at FF. Only seed 1 was run. The one track of overflow
given for r04 to r06 in the runs table and in the README is likely the same
misreading, but the route logs of those runs were not read again.
