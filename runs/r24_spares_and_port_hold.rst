r24: layouts with spare cells, the port hold window and the memory clocks
=========================================================================

Six layouts at 748 ps, each ``make layout`` in the main build at eight
threads from the working tree that became commits ``6ec93e2`` and
``76bcf71``, judged by the flow's own figures and, for the last three, by
``signoff run signoff/halyard_alf.toml --only timing`` (runs t1 to t3 below,
each in a folder of its own). The flow figures are setup at SS and hold at
FF on the extracted wires after the ECO.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow setup, hold
     - Sign-off
   * - L1
     - 41 islands; the band port's early buffers barred from the memories'
       feed nets
     - +1.3 ps, +2.0 ps at finishing; the ECO stopped
     - not run
   * - L2
     - early buffers placed before the memories' buffers; cells locked while
       the ECO buffers a port
     - +19.9, +4.4 ps
     - not run
   * - L3
     - the ECO's hold repair keeps 5 ps of setup instead of 10
     - +12.6, +4.4 ps
     - not run
   * - L4
     - reach bound 23 um (48 islands); band data registers 72 ps early
       instead of 65
     - +18.4, +7.2 ps
     - t1: setup +20.7, hold +5.9 ps; clocks failed, port skew 38.4 ps
       (limit 37.4) at ``ready_q``
   * - L5
     - valid and ready registers in an early group of their own, 62 ps
     - +18.9, +7.2 ps
     - t2: setup +18.7, hold +5.8 ps; clocks passed; 5 band and 1 core
       input under 7 ps
   * - L6
     - the ECO's hold repair aims at 9.2 ps instead of 7.2
     - +18.9, +9.2 ps
     - t3: setup +18.7, hold +7.9 ps; every check of the group passed

L1 barred the band port's early buffers from the tree nets that feed the
memories' clock buffers, as a first way to give the memories a net of their
own. All nine then hung on one net, 52 to 93 um away, and the band port
bound setup at +1.3 ps. The ECO also stopped, because inserting a buffer at
``band_valid`` legalized it at once and moved a neighbouring port buffer by a
site. From L2 on, the early buffers are placed first and the memories' buffers
are barred from the early buffers' nets instead, and the ECO locks the placed
cells while it buffers a port. Every memory has since been clocked 22 to 49 ps
ahead of the registers' mean at the clock tree stage.

L2 and L3 left ``band_data[125]`` at +4.4 ps of hold with +31.9 ps of setup
on its own path. A ``BUFx2_ASAP7_75t_L`` at the register's pin adds about
14 ps of hold at FF and costs about 23 ps of setup at SS (placement
estimates), so the repair would not add one with 10 ps of setup to keep, and
still would not with 5. L4 clocked the band data registers earlier instead,
which lifted the band inputs to +7.1 ps of hold and above in sign-off, but
``ready_q``, in the same group as 14 data registers, came 38.4 ps ahead of the
mean. Narrowing the window to 15 ps, or 70 ps of lead with a 20 ps window,
gave layouts identical to L4 byte for byte, since the nearest nets stayed in
every window. L5 gave the valid and ready registers their own group.

L5's ECO saw +7.2 ps at every end, and sign-off +5.8 ps at ``band_data[120]``.
The port budgets count from the register nearest the registers' mean
arrival. The flow, with both corners loaded, takes the register nearest the
mean at both corners at once, and sign-off, one corner at a time, the one
nearest the fast corner's mean, so the band and core inputs read up to
2.1 ps lower in sign-off. L6 aims the hold repair 2 ps higher, at a cost of
116 cells in place of 20.

Port hold at FF in sign-off, worst end of each group (t2 and t3):

.. list-table::
   :header-rows: 1

   * - Group
     - t2 (L5)
     - t3 (L6)
   * - Band data
     - +5.8 ps (5 ends under 7)
     - +8.1 ps
   * - Core data
     - +6.7 ps (1 end under 7)
     - +8.2 ps
   * - Register port inputs
     - +7.2 ps
     - +16.2 ps
   * - Scan inputs
     - +12.8 ps
     - +13.3 ps
   * - Solver ready
     - +18.1 ps
     - +18.7 ps

The band port's window in L6, from t3: the band inputs have +8.1 ps of hold
at FF and +20.5 ps at SS, setup +18.7 ps at SS, and the port register skew
is 36.5 ps at ``port_data[97]`` against a bound of 37.4 ps. The flow reads
the earliest register (``ready_q``) 40.4 ps ahead of the mean on its own
extracted wires, about 10% more than sign-off, which derates the tree. Both
aims are held, with 0.9 ps of skew to spare, so no split between hold and
setup was needed.

The layout equivalence with the islands in (``make equiv``) found no answer
in its 1,200 s budget; it is described in ``tools/README.rst``.
