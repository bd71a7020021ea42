Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01 (COLUMNS 12, 15, 18, 24)
     - ``a39bfc8``
     - legal placement
     - +61.0, +53.0, +99.4, +68.5
     - 0
     - -12.6 to -12.9
     - not run
     - not run
     - 8,064 to 9,378
   * - r02
     - ``e8d5340``
     - legal placement
     - +61.0
     - 0
     - -12.6
     - not run
     - not run
     - 8,204
   * - r03
     - ``7da12a5`` (RTL ``e8d5340``)
     - whole sign-off
     - +79.8
     - 0
     - +3.7
     - 0
     - 0
     - 10,188
   * - r04
     - ``7d64d42``
     - final layout
     - +91.8
     - 0
     - +6.0
     - 1 track
     - 0
     - 9,930
   * - r05
     - ``015984a`` (RTL ``816fd45``)
     - whole sign-off
     - +91.4
     - 0
     - +6.2
     - 1 track
     - 0
     - 9,930
   * - r06
     - ``a533251`` (layout of ``015984a``)
     - whole sign-off, SIGNOFF PASS
     - +91.4
     - 0
     - +6.2
     - 1 track
     - 0
     - 9,930
   * - r07
     - working tree at ``7614dca``, on the layout of r03
     - hand-off views and their timing check
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 10,188
   * - r08
     - working tree at ``7614dca`` (RTL ``033fe51``)
     - final layout, ECO stage
     - +97.0
     - 0
     - +7.2
     - 0
     - 0
     - 9,991
   * - r09
     - working tree at ``d5dae26`` (RTL ``033fe51``)
     - final layout, global route report
     - +97.0
     - 0
     - +7.2
     - 0
     - 0
     - 9,991
   * - r10
     - ``099bbc1`` (RTL ``1b07959``)
     - whole sign-off from a clean clone, SIGNOFF PASS
     - +90.9
     - 0
     - +6.5
     - 0
     - 0
     - 10,008
   * - r11
     - ``a42baec`` (layout of r10)
     - release run, SIGNOFF PASS with ``--release``
     - +90.9
     - 0
     - +6.5
     - 0
     - 0
     - 10,008
   * - r12
     - ``679536f`` (RTL ``252729c``, clock gating)
     - routed; sign-off power, slack, clocks and electrical, PASS; power 69.64 mW
     - +95.6
     - 0
     - +6.8
     - 0
     - not run
     - 9,733
   * - r13 (LVT tree buffers; 40-sink clusters)
     - ``679536f`` with one setting changed
     - routed; sign-off power, clocks and electrical, PASS; power 69.57 and 71.24 mW
     - +99.5, +90.6 (flow)
     - 0
     - +7.3, +7.2 (flow)
     - 0
     - not run
     - 9,784, 9,897
   * - r14
     - ``5d7dbd1`` (RTL ``252729c``)
     - whole sign-off from a clean clone, SIGNOFF PASS; power 69.64 mW
     - +95.6
     - 0
     - +6.8
     - 0
     - 0
     - 9,733
   * - r15
     - ``b1d5ba6`` (layout of r14)
     - release run, SIGNOFF PASS with ``--release``; release 1.1
     - +95.6
     - 0
     - +6.8
     - 0
     - 0
     - 9,733
   * - r16 (748 ps)
     - ``b8f3f25`` (layout of r14)
     - timing study of the routed layout at 748 ps, no new layout
     - +1.3 (at 748 ps)
     - 0
     - +6.8
     - 0
     - not run
     - 9,733
   * - r17 (layouts a to h at 748 ps)
     - ``a2ae885`` and the working tree of the next commit
     - routed; sign-off slack, clocks, electrical and power on h, PASS; power 77.1 mW
     - +5.3 to +21.1 (flow); h +12.7 (sign-off)
     - 0
     - +4.8 to +7.2 (flow); h +6.6 (sign-off)
     - 0
     - not run
     - 9,863 to 9,924
   * - r18
     - ``29a1b52``
     - whole sign-off at 748 ps from a clean clone, SIGNOFF PASS; power 77.10 mW; its legal placement broke the stage rule (r19)
     - +12.7
     - 0
     - +6.6
     - 0
     - 0
     - 9,924
   * - r19
     - ``1c38cfa``
     - whole sign-off at 748 ps from a clean clone, SIGNOFF PASS; power 76.69 mW
     - +15.9
     - 0
     - +1.8
     - 0
     - 0
     - 9,902
   * - r20
     - ``81cf20a`` (layout of r19)
     - release run, SIGNOFF PASS with ``--release``; release 1.2
     - +15.9
     - 0
     - +1.8
     - 0
     - 0
     - 9,902
   * - r21 (842 ps)
     - ``81cf20a`` (layout of r19)
     - sign-off timing checks at 842 ps: 7 passed, sdc failed on the design's 748 ps target alone
     - +109.9 (at 842 ps)
     - 0
     - +1.8
     - 0
     - not run
     - 9,902
   * - r22
     - ``49fd43c`` (layout of r19)
     - DRC check with four more seeds: PASS each, 170 of 340 windows in all with r19's draw
     - not run
     - not run
     - not run
     - not run
     - 0
     - 9,902
   * - r23
     - ``db5a988`` (placements of r14 and r19)
     - clock tree study: the builder's skew bound splits gated leaf clusters under about 830 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r24 (L1 to L6)
     - working tree of ``76bcf71``
     - six layouts with spare cells; sign-off timing on the last three
     - +1.3 to +18.9 (flow)
     - 0
     - +4.4 to +9.2 (flow)
     - 0
     - not run
     - 10,012.7 to 10,051.0
   * - r25
     - ``856f208``
     - whole sign-off, FAIL on equiv alone (spare flip-flops undecided)
     - +18.7
     - 0
     - +7.9
     - 0
     - 0
     - 10,019.8
   * - r26
     - ``43a1b88`` (layout of r25)
     - whole sign-off, SIGNOFF PASS, recorded
     - +18.7
     - 0
     - +7.9
     - 0
     - 0
     - 10,019.8
   * - r27
     - ``b1a59b1`` (layout of r26)
     - release run, SIGNOFF PASS with ``--release``; release 1.3
     - +18.7
     - 0
     - +7.9
     - 0
     - 0
     - 10,019.8
   * - r28 (842 ps)
     - ``b1a59b1`` (layout of r26)
     - whole sign-off of the 842 ps grade, SIGNOFF PASS halyard_alf-842, recorded
     - +112.7 (at 842 ps)
     - 0
     - +7.9
     - 0
     - 0
     - 10,019.8
   * - r29
     - layout of r26, counted by ``43e0b1e``
     - DRC check with 18 further seeds: PASS each, 241 of 340 windows with r26's draw
     - not run
     - not run
     - not run
     - not run
     - 0
     - 10,019.8
   * - r30
     - working tree of ``9242383``
     - first whole sign-off of release 1.4's metal change, FAIL on ``record`` alone (no recorded row)
     - +18.7
     - 0
     - +7.9
     - 0
     - 0
     - 10,019.8
   * - r31
     - working tree of ``9242383``
     - whole sign-off of release 1.4, SIGNOFF PASS halyard_alf_eco, recorded; 0 cells added, removed, resized or moved, 18 nets rerouted
     - +18.7
     - 0
     - +7.9
     - 0
     - 0
     - 10,019.8
   * - r32
     - ``c40af20`` (clean clone; release 1.3's layout copied)
     - release run, SIGNOFF PASS halyard_alf_eco with ``--release``; release 1.4
     - +18.7
     - 0
     - +7.9
     - 0
     - 0
     - 10,019.8
   * - r33 (842 ps)
     - ``c40af20`` (layout of r31)
     - whole sign-off of release 1.4's 842 ps grade, SIGNOFF PASS halyard_alf_eco-842, recorded
     - +112.7 (at 842 ps)
     - 0
     - +7.9
     - 0
     - 0
     - 10,019.8
   * - r34
     - release 1.4's GDS (r31, r32)
     - DRC check with 30 seeds: PASS each, 270 of 340 windows with release 1.3's draws, all 8 windows of the changed nets
     - not run
     - not run
     - not run
     - not run
     - 0
     - 10,019.8
   * - r35
     - working tree after ``c00e2f9``
     - clock tree trials of release 2.0 on its placement, and two layouts judged by slack, clocks and power: port register skew 61.2 ps FAIL on the first, PASS on the second
     - +21.4 (second layout)
     - 0
     - +9.0 (second layout)
     - 0
     - not run
     - not recorded
   * - r36
     - ``ce52946``
     - whole sign-off of release 2.0, SIGNOFF PASS halyard_alf, recorded
     - +30.5
     - 0
     - +8.4
     - 0
     - 0
     - 9,891.4
   * - r37
     - ``0b903b3``
     - release run of release 2.0 in a clean clone, SIGNOFF PASS halyard_alf with the release bars, final DEF equal to r36's
     - +30.5
     - 0
     - +8.4
     - 0
     - 0
     - 9,891.4
   * - r38 (842 ps)
     - ``db153fe`` (layout of r36)
     - whole sign-off of release 2.0's 842 ps grade, SIGNOFF PASS halyard_alf-842, recorded
     - +124.5 (at 842 ps)
     - 0
     - +8.4
     - 0
     - 0
     - 9,891.4
   * - r39
     - release 2.0's GDS (r36, r37)
     - DRC check with seeds 2 to 19: PASS each, 248 of 340 windows with r36's draw; stopping rule not reached
     - not run
     - not run
     - not run
     - not run
     - 0
     - 9,891.4
   * - r40
     - ``211cb43`` (release 2.0's RTL)
     - hold-off proof, ``make formal-hold-off``: 3 of 3 cases as expected, 877 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r41
     - release 2.0's GDS (r36, r45)
     - DRC check with seeds 20 to 36: PASS each, 270 of 340 windows with r36's draw and r39's; stopping rule not reached
     - not run
     - not run
     - not run
     - not run
     - 0
     - 9,891.4
   * - r42 A (compact)
     - working tree after ``e6cd319``
     - compact derivative, plan's floorplan: final layout; set aside (overflow after repair, MAC stages 16.2% apart at legal placement)
     - +36.0 (flow)
     - 0
     - +9.2 (flow)
     - 3 gcells (M4 2, M6 1)
     - 0 router violations
     - 9,907.5
   * - r42 B (compact)
     - ``80def9c``
     - compact derivative, eastern input buffer pair at the east edge: final layout
     - +23.9 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0 router violations
     - 9,908.9
   * - r43 (compact)
     - ``c980263``
     - whole sign-off of the compact derivative, SIGNOFF PASS halyard_alf_compact, recorded
     - +26.0
     - 0
     - +7.9
     - 0
     - 0
     - 9,908.9
   * - r44 (compact)
     - the compact derivative's GDS (r43, r46)
     - DRC check with seeds 2 to 16: PASS each, 217 of 304 windows with r43's draw; stopping rule not reached
     - not run
     - not run
     - not run
     - not run
     - 0
     - 9,908.9
   * - r45
     - ``053db06``
     - release run of release 2.1 for release 2.0's layout in a clean clone, SIGNOFF PASS halyard_alf with the release bars, final DEF equal to r36's
     - +30.5
     - 0
     - +8.4
     - 0
     - 0
     - 9,891.4
   * - r46 (compact)
     - ``053db06``
     - release run of release 2.1 for the compact derivative in the same clone, SIGNOFF PASS halyard_alf_compact with the release bars, final DEF equal to r43's
     - +26.0
     - 0
     - +7.9
     - 0
     - 0
     - 9,908.9
   * - r47 (842 ps)
     - ``053db06`` (layout of r45)
     - whole sign-off of release 2.0's 842 ps grade, SIGNOFF PASS halyard_alf-842
     - +124.5 (at 842 ps)
     - 0
     - +8.4
     - 0
     - 0
     - 9,891.4
   * - r48 (compact, 842 ps)
     - ``053db06`` (layout of r46)
     - whole sign-off of the compact derivative's 842 ps grade, SIGNOFF PASS halyard_alf_compact-842, recorded
     - +120.0 (at 842 ps)
     - 0
     - +7.9
     - 0
     - 0
     - 9,908.9
   * - r49
     - ``8cdaee8`` with the new locked limits
     - ``--only lock,sdc,constrained`` on release 2.0's layout with release 2.1's constraints: SIGNOFF PARTIAL, sdc passed (the resets' budget is not held where a set_max_delay covers them)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,891.4
   * - r50
     - ``4ca99de``
     - whole sign-off of release 2.0's layout with release 2.2's ECO, SIGNOFF PASS halyard_alf, recorded
     - +3.7 (reset bound; registers and ports +31.2)
     - 0
     - +8.4
     - 0
     - 0
     - 9,891.4
   * - r51 (compact)
     - ``637d1e6``
     - whole sign-off of the compact derivative's layout with release 2.2's ECO, SIGNOFF PASS halyard_alf_compact, recorded
     - +5.2 (reset bound; registers and ports +13.3)
     - 0
     - +7.9
     - 0
     - 0
     - 9,909.1
   * - r52 (842 ps)
     - ``57a96d0`` (layout of r50)
     - whole sign-off of release 2.0's layout's 842 ps grade, SIGNOFF PASS halyard_alf-842, recorded
     - +97.7 at 842 ps (reset bound; registers and ports +125.2)
     - 0
     - +8.4
     - 0
     - 0
     - 9,891.4
   * - r53 (compact, 842 ps)
     - ``57a96d0`` (layout of r51)
     - whole sign-off of the compact derivative's 842 ps grade, SIGNOFF PASS halyard_alf_compact-842, recorded
     - +99.2 at 842 ps (reset bound; registers and ports +107.3)
     - 0
     - +7.9
     - 0
     - 0
     - 9,909.1

WNS, TNS and hold at placement are at SS with ideal clocks and estimated
wires, before hold repair. On the final layout they come from the extracted wires,
with setup at SS and hold at FF, and overflow is that of the last global
route.

The one track of overflow given for r04 to r06 is the last overflow line of
the route stage's log, which belongs to the first global route before its
last round (r09). That round clears it, and the route after repair prints
its own congestion report from r09 on, 0 on every layer. WNS and hold of r08
and r09 are the flow's own figures on the extracted wires, not sign-off's.
