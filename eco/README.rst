Metal change stage
==================

The stage makes a fix in metal alone on the final database of release 2.0's
base layers, with the spare cells that the layout places for that purpose
(specification, sections "Spare cells" and "Metal-only changes"). It copies
the final database that ``make layout`` builds in ``build/flow``, applies a
change script of connection commands to the copy, routes the changed nets
again, extracts the result and reports what changed. The base database is
never written.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``layout.tcl``
     - The layout stage that applies a change script, routes the changed
       nets again and extracts the result
   * - ``change_table.py``
     - Prints the table of the spare cells used, their islands and
       distances, and the wire added
   * - ``trial_band_port.tcl``, ``trial_band_port_compact.tcl``
     - The trial changes that ``make eco-trial`` runs on release 2.0's
       layout and on the compact derivative's (``OUTLINE=compact``)
   * - ``eco.mk``
     - The make rules, included by the project's Makefile

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-layout ECO_CHANGE=eco/NAME.tcl``
     - ``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` of the
       changed layout in ``build/eco/flow``, with ``reports/eco_layout.rpt``
       and the worst setup and hold slacks at both corners in the log, and
       setup at SS to every register data input on a changed net in
       ``reports/eco_paths.rpt``
   * - ``make eco-table ECO_CHANGE=eco/NAME.tcl``
     - The table of the spares used and the wire added, for the run record
   * - ``make eco-trial``
     - The trial change in a build of its own, ``build/eco_trial``, with its
       layout stage and table

``ECO_CHANGE`` has no default, and ``ECO_BUILD`` moves the build folder.
The stage does not check which layout it starts from. Before you start,
compare the SHA-256 of ``build/flow/final.def`` with the one in the record of
release 2.0's sign-off run.

``make eco-trial`` puts a spare gate into the cones of the band port's
``port_valid`` and ``ready_q`` registers, the control paths with the least
slack for a leg to an island (specification, section "Reach bound"). It
shows that the stage runs on release 2.0's base layers and what such a fix
costs in wire and slack. On release 2.0's layout it routed 8 nets with
20.3 um of added wire and left +3.1 ps of setup at SS at ``port_valid`` and
+16.3 ps at ``ready_q`` (run r36). The trial is set aside after its report
and timing, and nothing is signed off from it. Its net names are those of
release 2.0's final database. On the compact derivative's layout the same
change, with its own nets and islands 35 and 36, routed 8 nets with 3.9 um
of added wire and left +21.1 ps at ``port_valid`` and +1.0 ps at
``ready_q`` (run r43). Every target of the stage takes ``OUTLINE=compact``
for the derivative's final database in ``build/compact``.

The trial scripts name the nets of release 2.1's layouts and run at its
commit ``053db06``. The layout flow's ECO stage, which since release 2.2
also repairs the reset constraints' bounds, moves hold buffers and renames
nets around them: on release 2.2's release 2.0 layout the trial stops at
its first check, since ``port_valid``'s D pin is on ``net6945``, not
``net7015``. A change for release 2.2's layouts needs its net names taken
from their final DEF.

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

A pin is cut before it is joined to another net. The stage stops where the
router leaves a violation. Its report lists the edits, each changed net with
its pins and routed wire length before and after, and the other nets whose
wiring changed.

The stage does not judge the base layers. Whether a cell, filler or decap
was added, removed, moved or resized is judged by sign-off's ``frozen``
check, against a ``[frozen]`` table that names the base layout's final DEF
as its start, with ``keep = ["base_layers", "pins", "outline"]``.

Releasing a change
------------------

A change that is to be released needs more than this stage. Its RTL and
bench changes stand as patches in this folder that make applies to a copy,
and the changed RTL is synthesized again. The changed layout's netlist is
proven equal to the changed RTL, the GDS is merged and the hand-off views
are written from the changed layout. The change has a sign-off
configuration of its own, with the release's limits, the ``[frozen]``
table above and its own targets.

Release 1.4
-----------

Release 1.4 was the first change made with this stage: the port start and
band input change of the specification's section "Port start", made on
release 1.3's final database with six logic spares of islands 11 and 35 and
a tie-low net of island 7, which rewired 18 nets. Its commit ``c40af20``
holds the RTL and bench patches, the change script, the netlist scripts for
its equivalence, its sign-off configuration and its views. Release 2.0 has
the change in its RTL, and its spare islands stand in new places, so
release 1.4's change script does not apply to release 2.0's base layers.
