r25: whole sign-off of the layout with spare cells, failed on equiv
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``856f208`` with an empty ``build/`` folder and took 54 minutes 39 seconds.
Every step of ``make`` before the sign-off command passed, and the command
passed every check but ``equiv``:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 250 s
    PASS  clocks       16 of 16 items passed, 722 s
    PASS  power        4 of 4 items passed, 1107 s
    PASS  rtl          7 of 7 items passed, 1326 s
            note: not a full proof: 28 of 48358 compare points rest on 20000 random cycles (spare_19_flop_1, spare_20_flop_1, spare_21_flop_1 and 25 more)
    ERROR equiv        5 of 6 items passed, 1560 s
            error registers: 13 of 15798 registers' next states are undecided: spare_19_flop_1, spare_20_flop_1, spare_21_flop_1, spare_24_flop_1, spare_30_flop_1 and 8 more
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  gatesim      24 of 24 items passed, 1775 s
    PASS  mutants      2 of 2 items passed, 1887 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=77.326 period_ns=0.748 setup_slack_ns=0.018714
    SIGNOFF FAIL halyard_alf (not signed off): 28 passed; failed: equiv; not applicable: frozen, antenna, levels, faults, record

``equiv`` compares the final netlist with the synthesized one register by
register, and the spare flip-flops have no partner there. Three
``[[inserted]]`` holds, each run with ``--only equiv`` on r25's layout, left
17 of them undecided: the spare gates' enables at 0, the spare flip-flops'
clocks at 0, and the enables with the scan inputs at 0. Listing ``spare_*``
under ``[[retimed]]`` fails ``rtl``, which wants the RTL's names there.
Commit ``43a1b88`` gives ``equiv`` the netlist after the spares stage as its
synthesized netlist (``build/flow/spares.v``), in which the spare
flip-flops stand under their own names, and ``--only equiv,rtl,size`` then
passed ``equiv`` (6 of 6 items, 124 s) and ``size``. The layout did not
change, and r26 is the whole sign-off with it.

The final DEF of this run equals that of the working build from which
commit ``856f208`` was made, and its GDS differs from that build's only in
the dates of its library and structure records (all other 10,773,045 GDS
records compared equal), so the layout repeats byte for byte at eight
threads::

    1f9feacae8ecc08b93a2ba10e6848ba67b97c759d478420c5c1adb5f5630fd93  build/flow/final.def

``runs/signoff.csv`` from this run was not kept, and r26 recorded the
figures again.
