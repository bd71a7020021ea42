r17: layouts at 748 ps
======================

Each layout was built with ``make layout`` (eight threads) from the RTL of
release 1.1 at a ``clk`` period of 748 ps, and judged on the flow's slack
after repair on the global routes and at the end. Each change came from the
worst paths of the layout before it. The last three were also timed by
``signoff run signoff/halyard_alf.toml --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup at SS, global routes (ps)
     - Setup at SS, final (ps)
     - Hold at FF, final (ps)
     - Cells
   * - a
     - Release 1.1's flow at 748 ps
     - +5.2
     - +5.3
     - +5.9
     - 54,092
   * - b
     - Repair aims 25 ps past the target, not 30 and 80
     - +3.0
     - +2.9
     - +4.8
     - 53,608
   * - c
     - Band port registers on leaf buffers of their own, fed 40 to 60 ps ahead of the mean, 24 to a buffer
     - +10.5
     - +7.2
     - +7.2
     - 53,846
   * - d
     - The same fed 65 to 90 ps ahead, 16 to a buffer
     - +22.5
     - +6.4
     - +7.2
     - 53,533
   * - e
     - The ECO's hold repair keeps 10 ps of setup
     - +22.5
     - +21.1
     - +6.7
     - 53,531
   * - f
     - Port buffers held through every repair
     - 0.0
     - +0.5
     - +3.2
     - not kept
   * - g
     - The ECO buffers each port that has lost its buffer
     - +22.5
     - +10.9
     - +6.7
     - 53,532
   * - h
     - The band port's ready register clocked early as well
     - +21.3
     - +14.5
     - +6.8
     - 54,186

Layout a's ECO stopped at first: its hold repair legalized each new buffer
and shifted three neighbours by one site, which the stage does not allow
unless it reroutes them. The hold repair now runs with the placed cells
locked, and the figures above are from that ECO.

Band port
---------

At 748 ps the band port bound every layout from a to b. The band inputs'
earliest arrival is the registers' mean clock, so at FF, where the derates
put a port register that is clocked at the mean 29 ps after the early
reference, each band input needs about 43 ps of delay. The repair on the
global routes put five hold buffers on each (58 ps at FF, 127 ps at SS), and
with 201 ps inside the block that left +3.7 ps of setup. Aiming the repair
25 ps past the target, within 4% of the period of where the layout stood,
changed nothing while that held (b).

Layouts c and d clock the band port's input registers early from leaf
buffers of their own, placed at the centre of each group and fed from a
tree net that switches well before the mean. In c the source nets lay 40
to 100 um away, and the registers came out only 6 ps earlier. In d the
source window lies 65 to 90 ps ahead of the mean and groups hold at most 16
registers, and every group hangs on one net 18 to 55 um away, with its
registers 19 to 29 ps ahead of the mean at SS. The global routes then
repaired to +22.5 ps. The ECO's hold repair, aimed at 7.2 ps of hold with no
setup margin, then took setup to +6.4 ps for 0.5 ps of hold on two band
registers, so from e on it keeps 10 ps of setup slack. That leaves a few band
registers under the ECO's 7 ps aim.

Port buffers
------------

The sign-off run on layout e failed its electrical check: "1 ports meet
logic with no buffer or pad between: band_valid". The setup repair at legal
placement had rebuilt ``band_valid``'s buffer into the gates behind it.
Holding every port buffer (f) kept them but stopped the repairs from sizing
them, and setup fell to +0.5 ps. From g on, the ECO stage buffers each
switching port whose net reaches anything but a buffer, beside its pin, and
stops if one is left. That buffer cost ``band_valid``'s path to the ready
register 13 ps. In h the ready register joins the early groups, which takes
the hold buffer off that path, for 654 more cells: 860 more hold buffers and
206 fewer other cells.

Sign-off timing of layouts e and h
----------------------------------

``signoff run signoff/halyard_alf.toml --only slack,clocks,electrical,power``
on layout e, then on layout h:

.. code-block:: text

    e: FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: band_valid
       PASS  slack        42 of 42 items passed
       PASS  clocks       16 of 16 items passed
       figures: period_ns=0.748 setup_slack_ns=0.018723 hold_slack_ns=0.006394
    h: PASS  electrical   13 of 13 items passed
       PASS  slack        42 of 42 items passed
       PASS  power        4 of 4 items passed
       PASS  clocks       16 of 16 items passed
       figures: power_mw=77.1 period_ns=0.748 setup_slack_ns=0.012663 hold_slack_ns=0.006558

Layout e's power check ran the workload at 842 ps, since ``design.json``
still gave that period, and failed on it. On layout h the port registers lie
within 28.5 ps of the mean (at most 37.4 ps), and the clock tree's skew is
48.7 ps, against 25.9 ps in r14, because of the early band port clock.

Clock tree size
---------------

With the same settings the tree builder made 1,160 buffers for ``clk`` at
748 ps, against 712 at 842 ps (r14), with 991 leaf buffers against 684 and
up to eight levels against six. Its largest register slew fell from 41.6 to
32.6 ps. Two layouts tried to find why, and neither was kept. Building the
tree without looking at the data paths gave 1,063 buffers and +11.2 ps of
setup, and a slew aim of 50 ps gave 1,174 buffers. The cause was not found.
The clock tree's power is 9.6 mW at 748 ps on layout h, against 6.6 mW at
842 ps in r14, which would be 7.4 mW at the faster clock.

Layout h was then signed off in run r18. CI later found that its legal
placement broke the stage rule, and run r19 gives the layout that replaced
it. ``make handoff`` built layout h's views, and
``make handoff-check`` first failed two rows on the register arrivals of the
integration constraints (``clk`` late at SS, 223.96 ps on the layout
against 230.10 ps in the constraints). With the arrivals renewed from the
layout, it passed: "0 of 100 rows failed, tolerance 5 ps".
