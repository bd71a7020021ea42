Release 1.4 metal change
========================

Release 1.4 is release 1.3's routed layout with a functional fix made in
metal alone, on the spare cells that release 1.3 placed for that purpose
(specification, sections "Spare cells" and "Release 1.4's metal change").
The fix lets the input ports find one frame again after a reset of ``clk``
alone for frames of any length (interface description, section "Resets").
Release 1.3's RTL, constraints, flow scripts and settings, and the locked
testbench and cases stay as they are, so ``make layout`` still rebuilds
release 1.3's final database byte for byte. Everything that release 1.4
changes is in this folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - The RTL change to the band input and the port start
   * - ``bench.patch``
     - The testbench run ``resync_all``, which runs the ``resync`` run and
       then the eight reset cases of release 1.4 (``+test=resync_short``)
   * - ``change.tcl``
     - The change as connection commands on release 1.3's final database
   * - ``layout.tcl``
     - The layout stage that applies a change script, routes the changed
       nets again and extracts the result
   * - ``eco.mk``
     - The make rules, included by the project's Makefile
   * - ``synth_spares.py``
     - Adds release 1.3's spare islands to a synthesized netlist
   * - ``apply_change.py``
     - Makes a change script's connection edits in a netlist
   * - ``change_table.py``
     - Prints the table of the spare cells used and the wire added
   * - ``views/``
     - Release 1.4's abstract and timing models, written by ``make
       eco-handoff-views``

Building it
-----------

``make eco`` builds release 1.3's layout where it is missing, checks that
its ``final.def`` is release 1.3's (SHA-256 ``1f9feaca...``), writes the
changed RTL and bench to ``build/eco/src``, synthesizes the changed RTL in
``build/eco/synth``, and runs the layout stage, the GDS merge and the
picture in ``build/eco/flow``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco``
     - The changed sources, their synthesis, and ``final.odb``, ``final.def``,
       ``final.v``, ``final.spef``, ``final.gds`` and ``layout.png`` of the
       changed layout, with ``reports/eco_layout.rpt``
   * - ``make eco-equiv``
     - The equivalence check of the changed layout's netlist against the
       changed RTL
   * - ``make eco-handoff``, ``make eco-handoff-check``
     - The hand-off views of the changed layout in ``build/eco/handoff`` and
       their check
   * - ``make eco-scan-sim``, ``make eco-fourstate``
     - The scan shift through the changed netlist, and the four-state reset
       runs of the changed RTL and its synthesized netlist
   * - ``make eco-bench-release-1.3``
     - The new reset cases on release 1.3's RTL, which must fail as the
       short-frame fault predicts
   * - ``make eco-signoff``
     - Sign-off of release 1.4 with ``signoff/halyard_alf_eco.toml``, after
       all of the above

``make signoff`` runs release 1.3's sign-off and then release 1.4's, and
``make release`` the release bars on release 1.4. ``GRADE=842`` does the
same at 842 ps.

Change scripts
--------------

A change script is a list of the commands below, with instances, pins and
nets named as in the final DEF. Every command checks its names and stops the
stage at one that does not exist.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``eco_disconnect INSTANCE PIN NET``
     - Cuts the pin from its net, which must be ``NET``
   * - ``eco_connect INSTANCE PIN NET``
     - Joins a pin that is on no net to ``NET``, and refuses a second driver
   * - ``eco_make_net NET``
     - Creates a new net, for a spare's output
   * - ``eco_net_of INSTANCE PIN``
     - Returns the name of the pin's net

A pin is cut before it is joined to another net. The stage stops with an
error where a cell, filler or decap has moved, been resized, added or
removed, and where the router leaves a violation. Its report lists the
edits, each changed net with its pins and routed wire length before and
after, and the other nets whose wiring changed.

Equivalence
-----------

``make eco-equiv`` proves the changed layout's netlist equal to the changed
RTL in two steps, as ``make equiv`` does for release 1.3: first the changed
RTL against release 1.3's synthesized netlist with its logic spares added
and the same change made in it (``synth_spares.py``, ``apply_change.py``),
which the synthesis stages still guide outside the changed cones, and then
that netlist against the routed one. Sign-off's ``equiv`` compares the routed
netlist with the changed RTL synthesized again, with release 1.3's spare
islands added so that the unused spare flip-flops pair by name, and its
``rtl`` check compares it with the changed RTL.
