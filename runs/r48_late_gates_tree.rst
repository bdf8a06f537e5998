r48: the tag keep-outs and the late clock gates, through the tree stages
=========================================================================

r48 is ``make groute`` in the working build folder from the floorplan of
``8633610`` (DAT-in pins west of tag 0, cells 5 um from both tag pin edges),
with r46's synthesis (the same netlist), at the pinned 12 threads. Its tree
stage is that of ``164bf18`` and ``af03069``, which move the clock pin of a
gate whose registers arrive more than 30 ps after the mean onto an earlier
tap of the tree. It ran through the last global-route stage (4_3), and then
``make route`` in the next session through three passes of detailed routing,
where it was stopped for the layout of the RTL of ``62ac891`` (r49).

Stages
------

Setup is at SS and hold at FF unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan and grid
     - 40 s and 160 s
     - 784 placement blockages at the tag pin edges
   * - placement
     - 3,101 s
     - setup +44.1 ps, TNS 0; hold +11.4 ps; cell area 30,871 um2. The
       floorplan check passes: every port on its span, no cell in the
       keep-outs. The same check fails on a copy with ``datin_flit[0]``
       moved over tag 0.
   * - tree (3_1)
     - 740 s
     - mean clock arrival 587.5 ps at SS on placement parasitics; 13 gates
       moved to an earlier tap in the first round and 1 in the second, their
       registers 31 to 39 ps after the mean, each pin at most 10.9 um from
       its new tap
   * - setup repair after the tree (3_2)
     - 703 s
     - from -36.3 ps on 699 endpoints to +10.2 ps
   * - hold, setup again, hold at the end (3_3 to 3_cts)
     - 202, 232 and 174 s
     - hold +12.7 ps; setup +10.2 ps and hold +20.4 ps at SS; hold +15.0
       ps at the end; cell area 31,893 um2

Global-route stages
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - first global-route stage (4_1)
     - 2,805 s (r46: 74 min)
     - no overflow, usage 29.60%; setup from -75.1 ps to +6.0 ps in the
       first repair and +16.5 ps after the second; cell area 31,956 um2
   * - hold on global routes (4_2)
     - 232 s
     - hold from -28.0 ps (TNS -505.9 ps) to +6.4 ps at FF
   * - second setup stage on global routes (4_3)
     - 366 s
     - setup from -99.6 ps (TNS -1,564.8 ps) to +16.0 ps at SS; hold +19.8
       ps at SS; cell area 32,009 um2

r46 ended the same stages at +4.2 ps of setup at SS with one endpoint at
-3.4 ps of hold at FF left to the hold ECO.

In the first global-route stage the router ended with no overflow
at 29.60% usage and 1,657,825 um of wire (r46: 32.08% and 1,789,412 um; M4
38.51% against 41.57%). The slew repair after it inserted 499 buffers on 247
nets, and the setup repair on the global routes began at -75.1 ps on 1,695
endpoints (r46's at -93.5 ps, the figure of probe p44, which r46 repeated).

The setup repair after the tree started where r46's did (-41.4 ps on 673
endpoints) and not where r47's did (-79.3 ps on 1,805, runs/r47).

A first attempt of the tree stage, with ``164bf18`` alone, also moved the
register clock gate and one gate behind it, ``_187240_``, whose registers'
arrivals are counted from the register clock and read 525 ps late. Moving
``_187240_`` onto the core clock tree changes its registers' clock, so the
run was stopped in the next stage. ``af03069`` moves only gates that the
clock port feeds through buffers alone, and leaves the register clock gate to
its own step; the tree stage was then run again from the placement above.

Cell fill after the tree stages
-------------------------------

Cell area by cell centre over box area on ``3_cts.odb`` (a probe script
outside the flow), against r46's database of the same stage:

.. list-table::
   :header-rows: 1

   * - box, um
     - r46
     - r48
   * - x 126 to 146, y 100 to 168, east of tag 0's pins (keep-out included)
     - not measured at this stage; 53.4% before detailed routing
     - 39.1%, with 40 hold buffers
   * - x 233 to 253, y 100 to 168, west of tag 1's pins
     - not measured at this stage
     - 33.5%
   * - x 131 to 151, y 100 to 168
     - 51.2%
     - 47.9%
   * - x 92 to 110, y 95 to 115, the strip under tag 0
     - 52.1%
     - 47.9%
   * - x 269.5 to 287.5, y 95 to 115, its mirror under tag 1
     - 44.2%
     - 43.7%
   * - x 60 to 93, y 140 to 168, under the DAT-in pins
     - 43.9%
     - 49.2%

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - r48 markers
     - r46 markers
   * - 1
     - 22 min
     - 62,192
     - 81,861
   * - 2
     - 22 min
     - 14,696
     - 29,077
   * - 3
     - 16 min
     - 12,154
     - 27,396
   * - 4
     - stopped at 90% of the pass
     - 3,392 at that point
     - 9,464

After the third pass the router's report (``4_route_drc.rpt-2.rpt``) holds
1,538 markers (12.7%) in the box x 80 to 140 um, y 80 to 160 um around tag
0's pin edge, against 13,303 (54.8%) of the 24,296 in r46's report written
after the same pass. The rest are spread over the core rows, in 20 um boxes
of at most 617 markers (x 160 to 180, y 120 to 160, between the banks).
Half of them are end-of-line keep-outs (6,088), and 6,848 lie on M2. We stopped the run in the fourth pass, since the RTL of
``62ac891`` needs a layout of its own and the machine runs one layout at a
time.

Not run
-------

The rest of detailed routing, the fill, the ECO stages, the GDS, the views
and sign-off have not run on this floorplan with r46's netlist.
