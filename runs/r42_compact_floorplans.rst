r42: the compact derivative's floorplans, judged at placement and global route
==============================================================================

Question: does the compact derivative's plan (specification, "Compact
derivative") place and route in 186.624 x 156.06 um, and does the fix that
the plan's review proposed for its densest rows (design review row 34) pay?

Both layouts ran ``make layout OUTLINE=compact`` from scratch at the pinned
eight threads, each in a build of its own, on the working tree after commit
``e6cd319`` with the review's fixes of rows 36, 37 and 39 in the
derivative's settings (band data window 20 to 34 ps, stage aim 468 ps,
islands near ``port_valid`` and ``ready_q``). They differ only in the
eastern input buffer pair's place:

* Attempt A, the plan as reviewed: the pair 20 um east of the middle, as
  release 2.0's rules place it.
* Attempt B: the pair against the core's east edge
  (``input_buffer_east_pair edge``), so that the north-east corner's rows
  join the band pin gap above the accumulators.

Attempt B is the derivative's layout. Its settings were committed in
``80def9c``, and ``make layout OUTLINE=compact`` in the checkout rebuilt it
byte for byte (final DEF SHA-256 ``f7b638c366c95a61``). The same commit
left release 2.0's final DEF byte for byte run r36's (``3b3fcb6dc65282f1``),
rebuilt in a clean copy of the tree.

Densities and the demand map come from ``make congestion``
(``scripts/congestion_map.py``): cell area at the clock tree stage over the
rows of each region, and the nets that the global route's guides take
through each 0.57 um gcell against the layer's tracks less the router's 25%
adjustment and the straps. The map's shares are estimates that count a
guide's whole gcell, so they read higher than the router's own usage;
compare them between layouts, not with 100%. Overflow is the router's own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r36's layout)
     - Attempt A
     - Attempt B
   * - Setup at SS after global placement, estimated wires
     - -170.6 ps
     - +13.8 ps
     - -7.0 ps
   * - Setup at SS at legal placement
     - +49.6 ps
     - +43.1 ps
     - +37.6 ps
   * - MAC stages at legal placement: select, multiply, accumulate
     - 422.1, 442.4, 435.2 ps
     - 408.8, 469.5, 428.2 ps: placement rules FAIL, 16.2% apart
     - 410.9, 427.3, 423.2 ps
   * - Band data branch, earliest port register, at the clock tree stage
     - 31.1 and 32.4 ps ahead
     - 31.9 and 34.0 ps ahead
     - 32.0 and 34.1 ps ahead
   * - Setup at SS: after the tree, its repair, global route, its repair
     - +20.2, +39.0, +40.2, +40.0 ps
     - +22.9, +33.8, +34.5, +34.5 ps
     - +11.7, +22.3, +26.5, +36.4 ps
   * - Global route overflow by layer, before and after its repair
     - M6 4; none
     - M2 1, M4 2, M6 6; M4 2, M6 1
     - None; none
   * - Global route usage M2 to M7 after repair
     - 13, 22, 29, 13, 27, 16%
     - 17, 27, 34, 16, 32, 19%
     - 16, 28, 34, 16, 32, 19%
   * - Final layout: setup at SS, hold at FF (flow's extraction)
     - +33.6, +9.2 ps
     - +36.0, +9.2 ps
     - +23.9, +9.2 ps
   * - Cells, cell area
     - 54,783, 9,891.4 um2
     - 54,462, 9,907.5 um2
     - 54,553, 9,908.9 um2
   * - Router violations
     - 0
     - 0
     - 0

Attempt A's three gcells over capacity after repair lie at x 128.8 to
129.4 um, y 110.0 to 115.7 um, at the pin edge of ``g_half[1].u_original``
just above the rows north of the accumulators. The detailed router cleared
them, but the flow's rule is to start detailed routing only without
overflow, and A's multiply stage stood 16.2% over its select stage at legal
placement, so A was set aside.

.. list-table:: Cell density by region at the clock tree stage
   :header-rows: 1

   * - Region
     - Release 2.0
     - Attempt A
     - Attempt B
   * - West part
     - 0.49
     - 0.57
     - 0.56
   * - North of the accumulators
     - 0.55
     - 0.62
     - 0.54
   * - Accumulator channel
     - 0.56
     - 0.59
     - 0.59
   * - Solver strip
     - 0.49
     - 0.54
     - 0.54
   * - Band pin gap (B: with the old north-east corner)
     - 0.50
     - 0.56
     - 0.59
   * - North-east corner
     - 0.06
     - 0.37
     - (joined to the gap)

.. list-table:: Estimated horizontal demand north of the accumulators, mean and 95th percentile of the gcells
   :header-rows: 1

   * - Layer
     - Release 2.0
     - Attempt A
     - Attempt B
   * - M4
     - 61%, 97%
     - 73%, 97%
     - 58%, 97%
   * - M6
     - 47%, 93%
     - 58%, 112%
     - 45%, 93%

The review predicted 0.75 north of the accumulators at the placement
density of 0.62 (row 34). The placer held the density to 0.62 and spread
the excess into the west part and the north-east corner, as the review said
it would. Moving the eastern pair gave those rows back the room of release
2.0 (0.54 against 0.55) and removed the overflow. It cost 12 ps of setup at
SS on the final layout (+23.9 against +36.0 ps): the worst path in both is
``band_valid`` to ``ready_q``, whose branch landed at 20.3 ps ahead in B and
16.8 ps in A, within the 10 to 24 ps window.

No third attempt was made, since attempt B met every target that the flow
measures. Its sign-off is run r43.

Pictures
--------

* ``r42/layout_attempt_a.png`` and ``r42/layout_attempt_b.png``: the final
  layouts.
* ``r42/demand_release_2_0.png``, ``r42/demand_attempt_a.png`` and
  ``r42/demand_attempt_b.png``: the demand map, horizontal layers on the
  left and vertical on the right, blue at 0%, green 40%, yellow 70%, red
  100% of the estimated capacity and white above. Over the memories only
  M5 to M7 count.

Not done
--------

The two attempts were judged on the flow's own reports and the map above;
no sign-off check ran on attempt A. The demand map's capacity is an
estimate of its own, not the router's.
