r35: release 2.0's clock tree, tried at the clock tree stage and on two layouts
===============================================================================

Question: how far can the ``clk`` tree go towards the 712 buffers that r23
found without its skew bound, once the band port's early registers and the
memories no longer hang on its leaves, and what do the early branches cost?

The clock tree stage of the working tree after commit ``c00e2f9`` (release
2.0's RTL, ``flow/cts.tcl`` with the early branches) ran on release 2.0's
legal placement, each variant in a build of its own at four threads. Leads
are the stage's own, at SS on the placement's estimated wires, against the
mean of the ``clk`` registers. Hold buffers are those that the stage's own
repair inserted.

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew bound
     - Windows: data, valid and ready, memories (ps ahead)
     - Branch layout
     - ``clk`` tree buffers
     - Hold buffers at the stage
     - Setup at SS after the stage's repair
   * - b
     - 30 ps
     - 62, 52, 60
     - driver beside the root, ``BUFx4f`` delays
     - 715
     - 1,684
     - +10.2 ps
   * - d
     - 25 ps
     - 62, 52, 60
     - as b
     - 715
     - 1,684
     - +10.2 ps
   * - c
     - 30 ps
     - 50, 40, 40
     - as b
     - 715
     - 1,818
     - +24.0 ps
   * - e
     - 20 ps
     - 50, 40, 40
     - as b
     - 766
     - 1,628
     - +19.3 ps
   * - f
     - 30 ps
     - 30, 20, 40
     - driver beside the root, ``BUFx12f`` delays
     - 715
     - 1,615
     - +15.9 ps
   * - g
     - 30 ps
     - 30, 20, 40
     - driver beside the root, ``BUFx6f`` delays
     - 715
     - 1,380
     - +8.9 ps
   * - h
     - 40 ps
     - 30, 10, 55
     - delays and driver along the line to the loads
     - 715
     - 1,059
     - +35.8 ps
   * - i
     - 30 ps
     - 30, 10, 55
     - as h
     - 715
     - 1,059
     - +35.8 ps

Bounds of 25, 30 and 40 ps gave the same tree of 715 buffers, and 20 ps gave
766. The builder's log reads, at 30 ps: "32 ps are kept back for what cells,
legalizing and routing may add ... which takes up the limit of 30 ps. A
limit of about 40 ps leaves room", so release 2.0 takes 40 ps.

Two layouts were made and timed by sign-off's ``slack``, ``clocks`` and
``power`` checks (``--only``, each with its own ``--out``):

.. code-block:: text

    variant c (data 60 ps ahead at the stage):
    FAIL  clocks       14 of 16 items passed, 809 s
            fail port_skew/func/SS/clk: 0.061211 ns (at most 0.0374), u_front_end.u_band_input.port_data[95]$_DFF_P_/CLK at 0.1351, mean 0.1963; 130 of 502 port registers over
            fail port_skew/func/TT/clk: 0.042714 ns (at most 0.0374), ...
    ERROR power        0 of 1 items passed, 199 s
            error run: yosys exited with 1: ... Cannot add cell `\band_control_clock_driver_delay_0' because a signal with the same name was already created ...

    variant g, with the delays and driver moved along the line to the loads:
    PASS  electrical   13 of 13 items passed, 238 s
    PASS  slack        42 of 42 items passed, 240 s
    PASS  power        4 of 4 items passed, 576 s
    PASS  clocks       16 of 16 items passed, 726 s
    figures: power_mw=75.112 period_ns=0.748 setup_slack_ns=0.021412 hold_slack_ns=0.008955

The first layout put the data registers 61 ps ahead of the port registers'
mean at SS, against the bound of 37.4 ps: the windows of releases 1.3 and
1.4 had been measured at the tree net that fed the early buffers, not at the
registers. Its power check could not run, because a delay buffer and its
output net had one name; the nets now take their own names. With the
windows at the registers (variant g) but each driver beside the root
buffer, the flow's final timing read +5.3 ps of setup and +6.3 ps of hold
at FF on the band inputs, and its ECO missed the 7 ps hold aim: the branch's
lead fell by half from SS to FF, since most of its delay lay in one wire of
about 100 um. With the branch's cells along the line to its loads, the
second layout passed, with 75.1 mW in all, 7.80 mW of clock power, +21.4 ps
of setup, +9.0 ps of hold and a port register skew of 32.5 ps.

The plan was reviewed on variant c's database before release 2.0's layout
was signed off (design review, rows 26 to 33). Its findings led to
variant h: the windows at the registers, the memories 15 ps earlier, the
valid and ready registers 10 ps later, and a bound of 40 ps. On that layout
the multiply-accumulate stages came out 10.2% apart at the repair aim of
500 ps, and an aim of 485 ps gave 6.3% at legal placement and 2.9% routed.
That layout is release 2.0's (run r36).

Not run: the trial variants' layouts beyond the two above, and any variant
with a bound above 40 ps or a coarser leaf cluster.
