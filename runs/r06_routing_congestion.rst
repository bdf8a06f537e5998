Congestion between the banks: placement density
===============================================

Three placements of the netlist synthesized from the RTL of commit
``1c8ab82`` (no scan yet) were routed globally with five congestion
iterations (``global_route -congestion_iterations 5 -allow_congestion``) and
the route stage's layer adjustments: 0.25 on M2 and M3, 0.15 on M4 and 0.05 on
M5 to M7. All ran with 4 threads on the floorplan of that commit, with two M4
tracks between the data rows. The layer adjustments were taken out of the
placement stage, where the placer's routability mode had read them.

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS / TNS at SS, ps
     - overflow, edges
     - M4 / M6 overflow
     - nets across x = 150 um
   * - density 0.6
     - -9.6 / -15.0
     - 9,117
     - 3,019 / 4,830
     - 2,745
   * - density 0.5
     - -62.3 / -8,174
     - 1,083
     - 304 / 569
     - 2,263
   * - density 0.6, the large buffers fenced to their regions
     - not legalized
     - not routed
     -
     - 6,302

The overflow at 0.6 lies in a band from x = 100 to 170 um over the full
height of the block::

   y\x   100 110 120 130 140 150 160 170
   130   134  98 216 251   .   .  80  31
   100   130  29  45 524   2   6 467  35
    70     4  78   . 269  57  73 267   .
    40    18  42   .  57  22  28  83   .

This is where tag 0 (x = 102.6 to 135.9 um) stands over the back-to-back
data macros of the two banks (x = 134.2 to 167.6 um). Between them only M6
runs horizontally, apart from the 14 um strip of rows under the tags. Counting
the nets whose pins lie on both sides of a vertical line gives 2,200 to 2,800
nets across every line from x = 120 to 175 um, against about 2,200 horizontal
tracks there after the grid. About 1,300 of them follow from the plan: the
fill line runs from the fetch unit in the west to bank 1 and the stash buffer
in the east, and bank 0's line runs east to the write-back buffer.

At density 0.6 the placer packed the logic of the banks, the snoop unit and
the fetch unit between the tag macros and in the strip, where every one of
its wires adds to the crossing traffic. At 0.5 it spreads into the west and
east regions, and the overflow falls by a factor of eight for 53 ps of setup
at placement. The flow now places at 0.5.

Fencing the stash, write-back, fetch and coalescing units into their regions
of the plan (registers by name, logic by the registers it feeds) made matters
worse: the logic shared with the banks was torn apart, the nets across the
middle grew to 6,300, and detailed placement failed on 113 repair buffers
that joined no region (``DPL-0036``). It was dropped.

Not run: a full global route with all of its iterations, and detailed
routing, on these placements. The figures here are five-iteration probes.
