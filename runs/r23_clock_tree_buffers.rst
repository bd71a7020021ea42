r23: why the clk tree has about 1,130 buffers at 748 ps and 712 at 842 ps
=========================================================================

Question: release 1.2's tree builder made about 1,130 ``clk`` buffers for
the 748 ps layouts (r17, r19) against 712 for release 1.1's at 842 ps (r14),
with the same settings, and its tree drew 9.2 mW against 7.4 mW for r14's
tree at 748 ps. Is it the placement, the constraints or the builder?

The clock tree stage of commit ``db5a988`` (``flow/cts.tcl``), stopped after
the tree's own reports and before the repairs, ran on the legal placements of
r14 and r19, each at 748 and at 842 ps (``CLK_PERIOD_PS``), each in a build
of its own with four threads. The tree was walked from the ``clk`` port in
the database level by level. On r14's placement at 842 ps the early band
port clock step found a tree net in its window for only one of its nine
groups, so that run skipped the other eight. Power is the router's
``report_power`` at TT summed over the tree's cells, with its default
switching activity and not the workload's.

.. list-table::
   :header-rows: 1

   * - Placement, period
     - Buffers
     - Levels
     - Buffers by level from the root
     - Mean fan-out, leaf buffers
     - Builder's own skew
     - Largest register slew
   * - r14, 842 ps
     - 712
     - 5 to 6
     - 1, 2, 12, 130, 540, 27
     - 24.1
     - 9.0 ps
     - 41.6 ps
   * - r14, 748 ps
     - 1,159
     - 6 to 8
     - 1, 5, 12, 73, 244, 793, 31
     - 16.8
     - 6.7 ps
     - 32.2 ps
   * - r19, 842 ps
     - 718
     - 5 to 7
     - 1, 3, 17, 121, 506, 66, 4
     - 24.0
     - 10.6 ps
     - 43.6 ps
   * - r19, 748 ps
     - 1,127
     - 6
     - 1, 6, 25, 166, 899, 30
     - 17.0
     - 8.4 ps
     - 35.7 ps
   * - r19, 748 ps, no skew bound
     - 712
     - 5 to 6
     - 1, 10, 26, 373, 299, 3
     - 23.8
     - 10.0 ps
     - 43.7 ps

Both placements give about 1,130 to 1,160 buffers at 748 ps and 712 to 718
at 842 ps, so the placement is not the cause. Almost all of the extra
buffers are leaves under the clock gates (1,045 gated leaves against 634 on
r19), and at 748 ps 428 of 920 register leaves drive 15 sinks or fewer,
against 50 of 642 at 842 ps. The builder saw the same 15,657 registers and
133 gates in every run.

The constraints are not the cause either. They set no slew or fan-out limit,
and between the grades they change only the period, the scan port budgets
and the crossing bound. With the clock alone redefined in the 748 ps
constraints, the builder made 1,127 buffers at 748 ps, 1,162 at 780, 1,150
at 810, 1,103 at 820, 770 at 830 and 718 at 842 ps. Setup uncertainty of 0,
60 or 119 ps and hold uncertainty of 50 ps changed nothing.

The cause is the builder's skew bound of 10 ps (``clock_max_skew``). The
builder holds back 31 to 32 ps of its own for routing and reports that the
bound cannot be met, and below a period of about 830 ps it then splits the
gated branches' leaf clusters. That buys 1.6 ps of its own skew (8.4 against
10.0 ps) and a sharper slew. On r19 at 748 ps a bound of 10, 15 or 20 ps gave
1,127 buffers, and 25, 30, 40 ps or no bound gave 712. Building without
timing also gave 712, and slew aims of 45 and 50 ps gave 1,161 and 1,186.

Without the bound, the whole flow from the tree to the ECO on r19's
placement at 748 ps gave a tree of 712 buffers drawing 10.6 mW against
13.5 mW (``report_power``, default activity), but failed sign-off:

.. list-table::
   :header-rows: 1

   * - Layout from r19's placement
     - Skew bound 10 ps (release 1.2)
     - No bound
     - No bound, early window 40 ps
   * - ``clk`` buffers
     - 1,127
     - 712
     - 712
   * - Final setup, hold (flow)
     - +8.6, +7.2 ps
     - +0.9, +1.8 ps
     - +21.7, +7.2 ps
   * - Band port registers ahead of the mean
     - 19.9 to 35.5 ps
     - -6.0 to 43.9 ps
     - 27.3 to 49.5 ps
   * - Sign-off, ``--only slack,clocks``
     - pass (r19)
     - hold at FF -4.8 ps on ``band_data[123]``, port skew 38.7 ps
     - port skew 43.2 ps (limit 37.4)

The band port's early clock step hangs its leaf buffers on the nearest tree
net that switches in its window. With the coarser tree that net lies 86 to
116 um away instead of 24 to 50 um, and the early registers spread so far
that the port register skew breaks its bound. On r14's placement at 748 ps
without the bound, the memory clock step found no net in its window at all.

Release 1.3 keeps the bound of 10 ps: its band port and memories need the
finer leaf level. The fix at the cause is to feed the early band port clock
from a branch of its own, so that the tree's leaves may be coarse. That was
not tried, and about 2.9 mW of tree power stays open.
