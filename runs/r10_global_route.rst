Global route of the repaired tree
=================================

The database of r09 (commit ``9339ad3``: tree, setup repair at SS, hold
repair at FF) was routed globally by the route stage of that commit, 8
threads: layers M2 to M7 for signals and M4 to M7 for clocks, adjustments
0.25 on M2 and M3, 0.15 on M4 and 0.05 on M5 to M7, twenty congestion
iterations. The router took 56 minutes, the later iterations three to five
minutes each, and ended with overflow on every layer::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              780774        339141           43.44%             9 /  0 / 3029
   M3             1067887        510784           47.83%             1 /  9 / 433
   M4              916288        349236           38.11%            12 /  2 / 20834
   M5             1130596        418780           37.04%             2 /  8 / 2400
   M6              963112        436561           45.33%            15 /  2 / 49646
   M7              979186        181807           18.57%             2 /  7 / 2066
   Total          5837843       2236309           38.31%            41 / 28 / 78408
   [WARNING GRT-0115] Global routing finished with congestion.

With 78,408 of overflow the stage was stopped in its repair step, and
detailed routing was not started.

Where
-----

The congestion report's 11,688 markers, summed by overflow in 20 um cells
(x and y of the lower left corner, um), 43,385 of it horizontal and 4,073
vertical::

   y\x    80   100   120   140   160   180   200
   140     0   153   274     0    42     3    77
   120     0    52   241     0    85    12   102
   100     0   726   806   337    81    56    80
    80    48  1813  1206   717    78   102    67
    60   599  2305   549  2742   337    62     4
    40  1126  3477  1219  3180   975    30    17
    20  1242  3990  1172  3754  1288    23    12
     0  1358  4192  1361  3824  1412    47     3

``runs/r10_congestion.png`` draws the markers over the placement
(``scripts/layout_png.py`` with the report as third argument): horizontal
overflow fills the two back-to-back macro columns at x = 90 to 123 um (bank 0,
slices 2 and 4) and 138 to 172 um (the boundary between the banks), over the
full height of the data rows, where only M6 runs horizontally. The outer
macro columns and the macros of bank 1's east half carry almost none.

What crosses
------------

Counting the nets named in the horizontal markers below y = 100 um: 72,890
mentions of nets that repair created (``netNNNN``), 25,099 of ``bank_line``,
12,340 of other synthesized nets, then ``u_bank0.tag_rdata`` (1,019),
``u_coherence.datin_data`` (758), ``u_bank1.w_line`` (592) and ``fill_line``
(318). ``bank_line`` is each bank's whole data read line, 2 x 512 bits, which
goes to the snoop unit's multiplexer (``macro_line = bank_line[head_bank]``).
With bank 0's slices in the west half and bank 1's in the east, every bit of
both lines, and of the victim line and fill line, which also run per slice
between the banks and the units in the north band, crosses the macro band
horizontally.

Next
----

A floorplan that puts slice ``k`` of both banks in one pair (bank 0's macro
MY, bank 1's R0, one channel between them) keeps the fill line, the snoop
multiplexer and the victim line of a slice in that pair's channel. It departs
from the plan's bank halves and is tried in r11.

Not run: detailed routing, and a global route of this database with fewer
or more iterations.
