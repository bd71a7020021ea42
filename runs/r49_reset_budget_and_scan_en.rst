r49 to r53: reset budget, reset bounds and scan_en timing (release 2.2)
=======================================================================

The locked limits now give ``rst_n`` and ``cfg_rst_n`` an input budget of 0
to 2.5 ns in ``func`` mode. Release 2.1's constraints gave the resets no
input delay, only a 5 ns bound with hold cut, bounded no handshake output's
fall at a reset more tightly than that, and held ``scan_en`` by case
analysis in both modes. Release 2.2 adds the reset constraints (a second
constraints file), leaves ``scan_en`` free in ``shift`` mode, and repairs
both laid-out blocks in the layout flow's ECO stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Time
   * - r49
     - ``signoff run signoff/halyard_alf.toml --only lock,sdc,constrained``
       in a clone of ``8cdaee8`` (release 2.1's constraints) with the new
       limits copied, on release 2.0's final DEF (``3b3fcb6d``)
     - SIGNOFF PARTIAL, 3 passed: ``sdc`` 21 of 21 items passed
     - 16 min
   * - r50
     - ``make signoff SIGNOFF_FLAGS=--record`` on commit ``4ca99de``'s tree
     - SIGNOFF PASS halyard_alf, 29 passed, its figures written to
       ``runs/signoff.csv``
     - 54.5 min beside CI
   * - r51
     - ``make signoff OUTLINE=compact SIGNOFF_FLAGS=--record`` on commit
       ``637d1e6``'s tree
     - SIGNOFF PASS halyard_alf_compact, 29 passed, its figures written to
       ``runs/signoff.csv``
     - 45.0 min
   * - r52
     - ``make signoff GRADE=842 SIGNOFF_FLAGS=--record`` on commit
       ``57a96d0``'s tree
     - SIGNOFF PASS halyard_alf-842, 29 passed, its figures written to
       ``runs/signoff.csv``
     - 47.3 min
   * - r53
     - ``make signoff OUTLINE=compact GRADE=842 SIGNOFF_FLAGS=--record``
       on commit ``57a96d0``'s tree
     - SIGNOFF PASS halyard_alf_compact-842, 29 passed, its figures written
       to ``runs/signoff.csv``
     - 53.5 min beside CI

r49: the constraint check before the change
-------------------------------------------

With the limits as now locked, sign-off's ``sdc`` check passed release
2.1's constraints, which give the resets no input delay::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  constrained  19 of 19 items passed, 934 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 935 s
    SIGNOFF PARTIAL halyard_alf (not signed off): 3 passed

The command does not hold a port to its budget where a set_max_delay covers
all its paths ('signoff help early' says so), and the resets' 5 ns bound
covers all of theirs. The constraints after the change still cover every
reset path with a bound, so the check cannot show the budget either way.
``make test-reset-budget`` stands in: it reads the constraints in OpenSTA,
writes back the input delays that the timer holds and fails where a port
that the locked ``*rst_n`` entry names lacks a ``-max`` of at least 2.5 ns
and a ``-min`` of at most 0 on ``cfg_clk``. On the block constraints alone
(release 2.1's ``func`` constraints) it fails, and on both files it passes::

    func: cfg_rst_n input delay 0 to 2500 ps on cfg_clk, budget 0 to 2500 ps (*rst_n)
    func: rst_n input delay 0 to 2500 ps on cfg_clk, budget 0 to 2500 ps (*rst_n)
    2 port budgets checked, 0 failed
    FAIL func: cfg_rst_n has no maximum input delay on cfg_clk, against the budget of 2500 ps
    FAIL func: rst_n has no maximum input delay on cfg_clk, against the budget of 2500 ps
    caught: the block's constraints alone give the resets no budget

The bound at a reset
--------------------

``rst_n`` falls at the handshake outputs through an AND gate and reaches the
logic through the reset synchronizer, whose first two stages it clears and
whose third stage takes the fall at the first ``clk`` edge after it; the
logic is in reset from the next edge. With the fall just in time for that
first edge, an output must be low its port's budget before the next edge.
So the fall's path to the output may exceed its path into the third stage
by the period less the budget and the 25 ps setup uncertainty, plus the
difference of the mean clock arrival and the third stage's, plus the third
stage's setup time. OpenSTA cannot bound the difference of two paths in one
constraint, and times the clear-to-output arcs only when asked before it
builds its graph, so the reset constraints bound the first path from the pin
and credit the second with 30 ps: the smallest clear-to-output delay of the
synchronizer's flip-flop (``DFFASRHQNx1``) at FF, 31.6 ps in SLVT at the
least load and slew, 30.0 ps with the 5% early derate.

On release 2.1's layouts the bound failed on ``band_ready`` alone: by
-30.0 ps at SS on release 2.0's layout (the fall took 235.9 ps from the pin,
through an ``INVx1`` and a long wire north) and by -26.1 ps on the
derivative's, as the ECO stage read it. The first layout run, with both
constraints files read from synthesis on, gave a new placement whose clock
tree stage stopped on its early branch delay ("a delay buffer on
band_data_clock_driver moves its arrival by -0.5 ps"). It was set aside:
synthesis and the stages up to the finish now read the block constraints
alone, whose ``func`` mode is release 2.1's, so they rebuild both layouts as
signed off, and the ECO stage reads both files and repairs what the bound
adds. Against release 2.1's final DEFs:

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF
     - Cells changed against release 2.1's final DEF
     - ECO stage's report
   * - Release 2.0
     - ``7305b1d3038a9ab6``
     - ``_050636_`` ``INVx1`` to ``INVx3``; the 71 hold buffers that the
       stage adds in both releases placed again; none added or removed
     - before slow setup -34.3, fast hold 5.1 ps; after +3.8, 9.2 ps; 145
       nets routed again
   * - Compact
     - ``fb743ff644623eb0``
     - ``_050636_`` ``INVx1`` to ``INVx2``; two hold buffers added and two
       placed again
     - before slow setup -26.1, fast hold 5.6 ps; after +4.9, 9.2 ps; 227
       nets routed again, the band_valid port buffer as in release 2.1

``make reset-margins`` measures each output's whole margin on the routed
netlist in OpenSTA, with the clear-to-output arcs timed and the hold cuts
from the resets lifted for the measurement: the fall's late delay from the
pin, the clear path's early delay into the third stage, the third stage's
clock arrival and setup time against the mean. The bound assumes that the
margin is at least the bound's slack; it is, by 33.3 ps or more (the derivative's ``band_ready`` at FF), and by 39.3 ps or more on release 2.0's layout (``csr_ack`` from ``cfg_rst_n`` at FF).

.. list-table:: Reset bounds and whole margins at 748 ps, ps (bound slack / margin)
   :header-rows: 1

   * - Output
     - Release 2.0, SS
     - Release 2.0, FF
     - Compact, SS
     - Compact, FF
   * - ``band_ready`` (bound 206)
     - +3.7 / +126.7
     - +98.1 / +148.8
     - +5.2 / +103.6
     - +93.5 / +126.8
   * - ``core_ready`` (413)
     - +228.3 / +351.6
     - +313.9 / +364.6
     - +203.8 / +302.1
     - +304.0 / +337.3
   * - ``sol_valid`` (373)
     - +165.8 / +288.8
     - +264.0 / +314.7
     - +68.1 / +166.5
     - +203.4 / +237.7
   * - ``csr_ack`` from ``rst_n`` (2,505)
     - +2,334.2 / +2,481.0
     - +2,415.3 / +2,479.6
     - +2,374.8 / +2,481.5
     - +2,436.4 / +2,479.3
   * - ``csr_ack`` from ``cfg_rst_n``
     - +2,388.6 / +2,488.6
     - +2,444.1 / +2,483.4
     - +2,379.3 / +2,482.0
     - +2,439.3 / +2,479.5

At 842 ps each ``clk`` output's bound and margin grow by 94 ps (``band_ready``
at SS: +97.7 / +220.7 on release 2.0's layout, +99.2 / +197.6 on the
derivative's); ``csr_ack``'s do not change. The compact margin is smaller
than the bound's slack plus 100 ps because its synchronizer's third stage is
clocked 23.7 ps after the mean at SS.

scan_en in shift mode
---------------------

``shift`` mode leaves ``scan_en`` free with 2.5 ns on both clocks, so the
sign-off times it into every scan flip-flop's SE pin and every clock gate's
test enable. Crossings are bounded to the mode's ``clk`` period (10 ns in
``shift``, 748 or 842 ps in ``func`` as before), since ``scan_en``'s
``cfg_clk`` arrival reaches ``clk`` registers through the crossing bound.
Before the change no report gave its delay. Release 2.0's layout, flat
timing of the hand-off check: setup +6,767.9 ps at SS (the input buffer's
read clock gate), hold +102.7 ps at FF and +189.2 ps at SS (an accumulator
lane's addend register); the shift models carry its setup and hold arcs
against both clocks and read within 3.1 ps of flat timing. r50's
``shift`` setup at SS is +2,359 ps, the recovery of ``rst_n`` at the
bridge's synchronizer, and its hold +8.4 ps at FF, the same end as in
``func``.

Hand-off views
--------------

Both layouts' models were written again (one corner and mode a session) and
copied to ``views/`` and ``views/compact``; the abstracts are unchanged. The
hand-off check compares 104 rows (100 before, and ``scan_en``'s setup and
hold in ``shift`` at both corners): 0 failed on each layout. On the
derivative, the register nearest the mean at FF is now one with arrivals of
141.9 and 122.6 ps (143.9 and 120.7 before), which left five FF hold rows
5.4 to 6.3 ps apart until the integration constraints took the new figures.
The view check's fault run drops ``scan_en``'s hold arcs from a shift model
and is caught.

r50: release 2.0's layout at 748 ps
-----------------------------------

.. code-block:: text

    SIGNOFF PASS halyard_alf: 29 passed; not applicable: frozen, antenna, levels, faults, record
    output_setup/func/SS   +3.715 ps   rst_n to band_ready
    setup/func/SS          +31.236 ps  band_valid to u_front_end.u_band_input.port_valid/D
    hold/func/FF           +8.368 ps   u_mac_array.u_flush.partial_q[550]/QN to partial_q[280]/SI
    setup/shift/SS         +6,769.6 ps scan_en to u_front_end.u_input_buffer.u_read_original_gate.u_icg/SE
    recovery/shift/SS      +2,359.3 ps rst_n to u_bridge_cfg_reset_sync.stage2/RESETN
    port_skew/func/SS/clk  31.4 ps (at most 37.4)
    power 75.30 mW, clock 7.89 mW; IR 1.70% VDD; 222.8 Msample/s

Against r36, release 2.0's recorded sign-off: setup at SS +3.7 ps against
+30.5 (the worst end is now the reset bound; the worst register or port end
reads +31.2), hold at FF +8.4 ps for both, power 75.30 mW for both, cell
area 9,891.39 against 9,891.36 um2, exceptions 10 against 8 and excepted
ends 33,328 against 1,284 (``shift`` mode's ``scan_en`` paths between the
clocks under the crossing bound, and the reset bounds), timed ends 81,558
against 65,554.

r51: the compact derivative's layout at 748 ps
----------------------------------------------

.. code-block:: text

    SIGNOFF PASS halyard_alf_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    output_setup/func/SS   +5.245 ps   rst_n to band_ready
    setup/func/SS          +13.291 ps  band_data[76] to u_front_end.u_band_input.port_data[76]/D
    hold/func/FF           +7.918 ps   u_mac_array.u_flush.partial_q[1822]/QN to partial_q[576]/SI
    setup/shift/SS         +5,938.5 ps scan_en to u_front_end.u_band_input.u_write_gate.u_icg/SE
    port_skew/func/SS/clk  30.9 ps (at most 37.4)
    power 75.32 mW, clock 7.83 mW; IR 1.64% VDD, 1.62% VSS; 222.8 Msample/s

Against r43, release 2.1's recorded sign-off of this layout: the register
and port setup at SS fell from +26.0 to +13.3 ps, at ``band_data[76]``,
whose end the ECO stage's hold repair took (it lists
``port_data[76]`` among its 108 hold ends at 9.2 ps); hold at FF +7.9 ps for
both; band, core and scan input hold at FF 9.6, 12.4 and 12.2 ps against
11.7, 14.5 and 14.4, by the same 2.1 to 2.2 ps, as the register nearest
the mean at FF, from which the budgets count, is now another (late and early
arrivals 141.9 and 122.6 ps against 143.9 and 120.7 in the hand-off check's
flat timing); power
75.32 mW for both; placed cells 54,555 against 54,553.

r52: release 2.0's layout at 842 ps
-----------------------------------

.. code-block:: text

    SIGNOFF PASS halyard_alf-842: 29 passed; not applicable: frozen, antenna, levels, faults, record
    output_setup/func/SS   +97.716 ps  rst_n to band_ready
    setup/func/SS          +125.24 ps  band_valid to u_front_end.u_band_input.port_valid/D
    hold/func/FF           +8.368 ps
    port_skew/func/SS/clk  31.4 ps (at most 42.1)
    power 70.15 mW, clock 7.02 mW; IR 1.56% VDD; 197.9 Msample/s

Against r38 (release 2.1, the same layout before the ECO): setup at SS at
the registers and ports +125.2 against +124.5 ps, hold at FF +8.4 ps for
both, power 70.15 mW for both.

r53: the compact derivative's layout at 842 ps
----------------------------------------------

.. code-block:: text

    SIGNOFF PASS halyard_alf_compact-842: 29 passed; not applicable: frozen, antenna, levels, faults, record
    output_setup/func/SS   +99.245 ps  rst_n to band_ready
    setup/func/SS          +107.29 ps  band_data[76] to u_front_end.u_band_input.port_data[76]/D
    hold/func/FF           +7.918 ps
    port_skew/func/SS/clk  30.9 ps (at most 42.1)
    power 70.18 mW, clock 6.97 mW; IR 1.54% VDD, 1.49% VSS; 197.9 Msample/s

Against r48 (release 2.1, the same layout before the ECO): setup at SS at
the registers and ports +107.3 against +120.0 ps (the same ``band_data[76]``
end as at 748 ps), hold at FF +7.9 ps for both, power 70.18 mW for both.

CI
--

``.ci/run`` in a clean clone with an empty ``HOME`` passed ("make test:
all steps passed") on ``637d1e6`` in 30.2 minutes beside r50, and on
``57a96d0`` in 30.8 minutes beside r53; ``make test`` now runs ``make
test-reset-budget`` as well. Both took longer than release 2.1's 21.6
minutes alone, since a sign-off ran beside them.

Not run or weak
---------------

* Sign-off does not hold the resets to their budget (r49); the project's
  own check stands in.
* The bound credits the clear path with 30 ps, and only ``make
  reset-margins`` measures the whole margin; sign-off times the bound, not
  the margin.
* The ECO stage moved hold buffers and rerouted 145 and 227 nets; the DRC
  draws of runs r41 and r44 ran on release 2.1's GDS, and no window was
  drawn again on release 2.2's.
* No release run (``make release``) in a clean clone was made for release
  2.2; the four runs ran in the working tree, one after another.
* The trial metal changes of ``eco/`` name release 2.1's nets and run at
  its commit ``053db06`` only.
