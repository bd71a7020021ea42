r07: hand-off views of the routed layout
========================================

The views were built from the routed database that sign-off run ``full1``
read (``final.def`` and ``final.odb`` of ``build/flow``), copied to a scratch
build folder, with the scripts of the working tree (commit to be filled in).
The layout stages in that folder are newer than its ``final.def``, so make was
told to take the routed files as they stand:

.. code-block:: text

    make handoff handoff-check handoff-check-fault handoff-views BUILD=build/handoff_dev \
      -o build/handoff_dev/flow/final.def -o build/handoff_dev/flow/final.gds

Every session ran on 2 threads, but for one model written again at 8 threads
to see that the thread count changes nothing. ``make handoff`` took 45 s from
nothing: 25 s for the extraction, 8 to 10 s for each corner's model and 2 s
for the abstract. ``make handoff-check`` took under 5 minutes, most of it the
four flat timing sessions (57 to 76 s each). The fault runs took 6 s.

Views
-----

The SPEF is extracted by OpenROAD with the kit's one rules file and the via
resistances of the platform's RC script. Apart from its date line it is
byte-identical to sign-off's ``parasitics/SS.spef`` of ``full1``, which is also
its ``FF.spef``. The router's own extraction, in the flow's ``final.spef``,
reads 14% more capacitance on the median net (69.8 pF in all, against 63.7), so
it is not handed over.

The models are written by the router, one corner a session, from the
integration constraints, which set no driving cell. Written twice, and once
at 8 threads, the abstract and both models were identical to the byte. The
view check passed: 567 signal pins on their edges, obstructions on M1 to M7,
``VDD`` and ``VSS`` on M8 and M9, and in both models every arc that the
interface calls for, with an area of 32,872.18 um2 and a leakage of 1.783 mW
at SS and 0.844 mW at FF.

A shift-mode model differs from the functional one only in the reset arcs (up
to 135 ps on the recovery checks, 18 ps on the delays to the handshake
outputs) and by up to 2.3 ps on the handshake outputs' clock-to-output, so
only the functional models are handed over. The shift rows below time the
functional models with the shift constraints.

A model written without the memories' 10% derate was identical to the byte,
and no path runs from a port to a memory or from a memory to a port. The
derate does not reach the models.

Integration constraints
-----------------------

``constraints/halyard_alf_integration.sdc`` holds the same clocks,
uncertainty, derates, case analysis, budgets and exceptions as the sign-off
constraints, with these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off constraints
     - Integration constraints
   * - Mode
     - ``SIGNOFF_MODE``, from sign-off
     - ``halyard_alf_mode``, with ``halyard_alf_corner`` for the arrivals
   * - Budget reference
     - register nearest the mean clock arrival, found by sign-off's own clock-arrival routine
     - clock port, with that register's late and early arrival added, as
       numbers for each corner
   * - Drivers and loads
     - ``BUFx4_ASAP7_75t_L`` on every input, 4 fF on every output
     - none, so that the models count no driver into their arcs
   * - Memory derate
     - on the memories
     - on the memories where they exist, so nowhere at a model

Port timing
-----------

``make handoff-check`` times the flat layout in OpenSTA with the sign-off
constraints, as sign-off does, and the models in a wrapper with the
integration constraints and sign-off's drivers (``BUFx4_ASAP7_75t_L``) and
loads (4 fF). The flat figures lie within 0.6 ps of sign-off's own slacks at the same
endpoints in ``full1`` (band output setup at SS 109.45 against 108.90 ps). Worst slacks in
ps, functional mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS flat
     - SS model
     - Diff
     - FF flat
     - FF model
     - Diff
   * - band in
     - setup / hold
     - 100.16 / 45.68
     - 102.35 / 42.99
     - +2.19 / -2.69
     - 180.84 / 12.05
     - 183.15 / 9.26
     - +2.31 / -2.79
   * - band out
     - setup / hold
     - 109.45 / 92.86
     - 101.80 / 94.49
     - **-7.65** / +1.63
     - 175.66 / 49.53
     - 169.70 / 51.65
     - **-5.96** / +2.12
   * - core in
     - setup / hold
     - 241.17 / 42.80
     - 243.42 / 40.05
     - +2.25 / -2.75
     - 350.54 / 11.15
     - 352.75 / 8.42
     - +2.21 / -2.73
   * - core out
     - setup / hold
     - 179.85 / 135.16
     - 171.98 / 137.44
     - **-7.87** / +2.28
     - 302.01 / 64.63
     - 296.12 / 66.87
     - **-5.89** / +2.24
   * - solver in
     - setup / hold
     - 113.87 / 44.24
     - 115.95 / 41.34
     - +2.08 / -2.90
     - 252.77 / 14.32
     - 254.94 / 11.48
     - +2.17 / -2.84
   * - solver out
     - setup / hold
     - 134.23 / 87.95
     - 126.65 / 90.21
     - **-7.58** / +2.26
     - 262.61 / 43.17
     - 256.66 / 45.47
     - **-5.95** / +2.30
   * - register in
     - setup / hold
     - 2139.93 / 27.55
     - 2139.80 / 27.33
     - -0.13 / -0.22
     - 2290.20 / 6.54
     - 2290.24 / 6.46
     - +0.04 / -0.08
   * - register out
     - setup / hold
     - 2311.10 / 91.37
     - 2305.16 / 91.51
     - **-5.94** / +0.14
     - 2386.07 / 44.41
     - 2382.81 / 44.43
     - -3.26 / +0.02
   * - scan in
     - setup / hold
     - 334.78 / 18.93
     - 337.06 / 16.26
     - +2.28 / -2.67
     - 463.65 / 12.80
     - 465.90 / 10.10
     - +2.25 / -2.70
   * - scan out
     - setup / hold
     - 345.67 / 94.90
     - 342.55 / 97.10
     - -3.12 / +2.20
     - 471.61 / 47.43
     - 468.42 / 49.73
     - -3.19 / +2.30
   * - reset in
     - setup (bound)
     - 2327.80
     - 2375.14
     - **+47.34**
     - 2407.45
     - 2439.00
     - **+31.55**

In shift mode the same rows differ by the same amounts, except the output
setup rows, which reach -8.48 ps (core out at SS), and the reset row, which
reaches +221.46 ps. The register arrivals that the integration constraints
hold lie within 0.04 ps of those measured on the layout. All 100 rows pass,
18 of them on a listed cause.

Differences over 5 ps
---------------------

Output setup, -5.9 to -8.5 ps, the model pessimistic. The models are written
by the router's timer, which reads the late clock-to-output paths slower than
OpenSTA on the same wires and constraints. A router session of the flat
layout at SS read band, core, solver and register output setup of 105.16,
175.45, 129.93 and 2305.51 ps, 4.3 to 5.6 ps under OpenSTA's. The rest comes
from the ``clk`` pin's driver, which sees the model's pin as a lumped
14.57 fF, where on the layout it drives a long resistive net into the clock
root. The driver takes 22.7 ps (late) into the lumped pin and 30.1 ps into the
net, but the model's clock tree arcs, read at the 50 ps slew that the driver
gives the pin, add more than the net does, and the model reads ``clk`` outputs
up to 3.5 ps later than the router's own flat timing. On ``cfg_clk``, with a
short pin net, the model stays within 0.4 ps of it. Listed with a bound of
-10 ps.

Reset bound, +31.6 to +221.5 ps, the model optimistic. The resets are bounded
by a 5,000 ps ``set_max_delay``, whose worst paths end at the handshake
outputs. There the output delay is the budget in the sign-off constraints but
the budget less the register arrival (up to 222.9 ps) in the integration
constraints, so the bound moves by that arrival. Listed with a bound of
+230 ps. The recovery arcs also carry the block's clock insertion, which
``-ignore_clock_latency`` cannot take off at a model. The worst recovery arc
needs 560 ps of the 5,000.

Conventions of the models
-------------------------

The router writes the delay arcs without the on-chip variation derates and the
setup, hold and recovery checks with them. Its late clock-to-output arc of
``band_ready`` at SS is 339.15 ps at the smallest load and an ideal clock,
against 355.57 ps on its own flat timing with the 5% derate. The integration constraints therefore derate
every cell, the model included, and with that the rows above agree. A
reader that leaves the model underated reads output setup about 17 ps too
good at SS.

On the ``clk`` ports, output hold reads 1.6 to 2.3 ps better on the models
than flat, and input hold 2.7 to 2.9 ps worse.

Fault runs
----------

``make handoff-check-fault`` slows the late clock-to-output arc of
``band_ready`` in a copy of the SS model by 5%, removes the setup arc of
``band_data[0]`` from a copy of the FF model and the ``VSS`` pin from a copy of
the abstract:

.. code-block:: text

    SS     func  band     out    setup    109.45     83.38  -26.07  FAIL
    1 of 25 rows failed, tolerance 5 ps
    caught: the comparison failed on the band port's output setup
      FAIL .../fault/halyard_alf.lef: no GROUND pin VSS
      FAIL .../fault/halyard_alf_FF.lib: input band_data[0] has no setup_rising arc against a clock
    Hand-off fault runs: every damaged view was caught

Not checked
-----------

The GDS is a copy of the merged layout that ``full1`` checked, and was not
checked again. The abstract's pins were checked against the interface
description's edges and layers, not against the GDS. The models'
``minimum_period`` includes the 25 ps setup uncertainty of the constraints. No
removal arcs are written, since the constraints check no hold from the
resets. A top that times the models with a different clock driver than
``BUFx4_ASAP7_75t_L`` also gets register arrivals other than those in the
integration constraints. Every path through the memories rests on their
typical views, and the leakage includes theirs (0.77 mW of 1.78 mW at SS).
