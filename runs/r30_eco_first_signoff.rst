r30: first whole sign-off of release 1.4's metal change
=======================================================

``make eco-signoff`` ran on the main working tree, whose files for the
change were then committed as ``481a573`` and ``9242383``, on release 1.3's
layout as ``make layout`` had rebuilt it (final DEF SHA-256 ``1f9feaca...``).
It took 42 minutes 36 seconds, the make steps before the sign-off command
included, and ended on ``record`` alone, which needs a recorded row for the
new configuration:

.. code-block:: text

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  frozen       3 of 3 items passed, 215 s
    PASS  slack        42 of 42 items passed, 267 s
    PASS  drc          3 of 3 items passed, 1786 s
            note: the deck ran on 68 of the die's 340 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1883 s
            note: not a full proof: 19 of 48358 compare points rest on 20000 random cycles (spare_19_flop_1, spare_20_flop_1, spare_21_flop_1 and 16 more)
    PASS  equiv        6 of 6 items passed, 1918 s
    PASS  gatesim      24 of 24 items passed, 2293 s
    PASS  mutants      2 of 2 items passed, 2362 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for halyard_alf_eco: run once with --record, and commit it
    SIGNOFF FAIL halyard_alf_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Two earlier partial runs led to it. ``--only equiv,rtl,frozen`` passed
``frozen`` and ``rtl`` but failed ``equiv`` on ``ready_q``: "1 of 15913
registers' next states differ from the synthesised netlist". The
synthesized netlist had been written from the change's first form, which
stopped the band port after 248 beats of the segment and read the input
buffer's write count, before the RTL moved the stop to the segment's first
beats; the netlist's cone of ``ready_q`` still held ``beat_count[3]`` to
``beat_count[7]``. Synthesized again from the patched RTL, ``--only equiv``
passed, 6 of 6 items. ``make eco`` now synthesizes from the patched copy
whenever its content changes.

Run r31 repeated the run with ``--record``, and its record gives the figures.
