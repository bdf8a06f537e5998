r33: first pass of the flow on release 1.1, stopped in global routing
=====================================================================

``make signoff BUILD=...`` at the pinned 12 threads on commit ``fecf355``,
continued from r28's placed database (-358.2 ps). The pass was meant to be
the first full pass of release 1.1. It ran through the tree and the first
two global-route stages, and was stopped in the setup repair on global
routes, since the flow would not have reached routing, the ECO stages and
``signoff run`` within the time available, and because the RTL had moved on
meanwhile (r29 to r34). Other flow runs shared the machine for the whole
pass, so the times are longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS at SS, ps
     - setup TNS at SS, ps
     - hold WNS at FF, ps
   * - placement (r28)
     - 23 min
     - -358.2
     - -965,382
     - -3.3
   * - tree
     - 5 min
     - not loaded
     - not loaded
     - not loaded
   * - setup repair after the tree
     - 59 min
     - -224.4
     - -542,723
     - not loaded
   * - hold repair at FF
     - 2 min
     - not loaded
     - not loaded
     - +4.4
   * - setup repair again
     - 32 min
     - -207.2
     - -432,721
     - not loaded
   * - hold repair again
     - 2 min
     - not loaded
     - not loaded
     - +15.0
   * - global route, repair on its parasitics
     - 88 min
     - -191.2
     - -498,195
     - not loaded
   * - hold on global routes
     - 2 min
     - not loaded
     - not loaded
     - +14.9

Each stage loads one corner alone and reports that corner.

Global routing of 114,272 nets left an overflow of 70 (33 on M4, 37 on M6)
after the router's iterations, and two congestion markers of one track each,
one near the north pins. Usage was 50% on M2, 44% on M3 and 41% on M4, so
the 1.1 outline routes with room at this cell count. The incremental route
after repair wrote no congestion report, and that is not counted as zero.

The worst endpoint after the tree was the enable of the clock gate of one
coalescing entry's 256 mask bits (``_170733_/ENA``, from
``u_coalesce.incoming[3]``): the tree makes the gate's clock edge early, and
the enable carried the whole take decision. Commit ``6207060`` enables those
gates from the entry's own CAM hit instead.

The tree put the data and tag macros' clock pins 20 to 60 ps ahead of the
registers' mean, as in release 1.0.

Not run: the setup repair on global routes to its end, detailed routing,
both ECO stages, the GDS, the views, ``signoff run`` in either mode and the
project's own checks on a final database. There are no router violations,
routed slack or routed picture of release 1.1 yet.
