r46: the mended RTL's layout from a fresh clone
===============================================

r46 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` from a fresh clone of
commit ``c537628`` with an empty build folder and the pinned 12 threads. Its
flow inputs are those of ``3281ae1`` (r45), and the RTL is that of
``9242cd5``. Nothing was resumed or edited. During the detailed route a CI
run of the project ran beside it at the lowest priority for 30 minutes. The
detailed route did not converge and was stopped in its tenth pass, so r46
has no routed database and no sign-off run.

Stages
------

Setup is at SS and hold at FF unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min
     - chip area 13,997 um2 (the same as r44 and r45)
   * - floorplan and grid
     - 3 min
     - starting utilization 54.6%
   * - placement
     - 42 min
     - setup +51.3 ps, TNS 0; hold +9.8 ps
   * - tree and its repairs (3_1 to 3_cts)
     - 25 min
     - setup +10.7 ps after the tree's repair; hold +7.8 ps; setup +9.9 ps
       and hold +23.5 ps at SS; hold +14.8 ps at the end
   * - first global-route stage (4_1)
     - 74 min
     - no overflow, usage 32.08%; setup +3.6 ps at the end of the stage
   * - hold on global routes (4_2)
     - 4 min
     - hold from -55.1 ps (TNS -5,152.5 ps) to -3.4 ps on one endpoint
   * - second setup stage on global routes (4_3)
     - 8 min
     - setup from -143.9 ps (TNS -10,930.7 ps) to +4.2 ps; hold +20.0 ps at
       SS
   * - detailed route
     - stopped after 2 h 40 min
     - 81,861 violations after the first pass, 29,077, 27,396, 9,464,
       7,174, 6,372, 5,903, 5,687 and 5,383 after the next eight; passes
       of 28, 27, 24, 16, 10 and 8 to 12 minutes

Every figure up to 4_3 equals r45's and probe p44's. The detailed router's
counts do not: 81,861 violations after its first pass and 29,077 after the
second, where r45 noted 70,869 and 28,613.

Where the router is stuck
-------------------------

The router writes its markers every second pass. From the fifth pass on,
nearly all of them lie in one box of 60 x 80 um at the east edge of bank 0's
tag macro (x 80 to 140 um, y 80 to 160 um), where its 768 data and mask
pins sit on M4 facing the banks:

.. list-table::
   :header-rows: 1

   * - after pass
     - markers
     - in the box
     - on a net of bank 0's tag data (``tag_rdata``, ``tag_wdata``)
   * - 5
     - 7,174
     - 7,078
     - 3,510
   * - 7
     - 5,903
     - 5,897
     - 3,336
   * - 9
     - 5,383
     - 5,382
     - 3,116

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    181      0    182      0     46      0     37      0
   EOL                  0    131      0    170      0    134      0     69      0     23      0     16
   Metal Spacing        3    102      0    201      0     84      0     63      0     30      0     16
   Short                0    546     64    589      9    317     12    232      5    106      3     22
   eolKeepOut           0    546      0    599      0    799      0    368      0    147      0     51

The matching pin edge of bank 1's tag macro, in the east, has no markers.
The global route had no overflow at 32.08% usage, so its gcells did not
show the hot spot. The same region held the overflow of r44's global route
with the upper layers' reserve (runs/r44), and r42c, on the RTL before the
mends, routed the block in 48 minutes. Why the pin edge of bank 0 fills and
that of bank 1 does not has not been found. On the database before
routing, standard cells fill more of the strip beside bank 0's pin edge than
beside bank 1's (a probe script outside the flow summed the cell area by
cell centre):

.. list-table::
   :header-rows: 1

   * - box, um
     - cells
     - cell area, um2
     - share of the box
   * - x 126 to 146, y 100 to 168, east of bank 0's tag pins
     - 5,349
     - 726.0
     - 53.4%
   * - x 233 to 253, y 100 to 168, west of bank 1's tag pins
     - 5,078
     - 573.1
     - 42.1%
   * - x 100 to 140, y 86 to 121, under bank 0's tag
     - 5,223
     - 723.8
     - 51.7%
   * - x 20 to 60, y 20 to 80, in the west region
     - 7,204
     - 1,131.9
     - 47.2%

By instance name, the strip beside bank 0's pins holds 395 hold buffers
against 66 beside bank 1's, 166 input buffers against 31, 165 wire repair
buffers and 336 cells of the stash engine's address registers. Traced by
their drivers, the hold and input buffers there are mostly the hold repair
of the DAT-in flit inputs: 168 hold buffers on ``datin_flit`` port nets,
78 more behind other hold buffers, 66 behind input buffers, and 164 input
buffers behind hold buffers. The DAT-in port pins and their hold chains
therefore stand at bank 0's tag pin edge. The next layout should keep the placement
density beside the tag macros' pin edges down (a partial blockage or cell padding there) and be judged by
the router's markers in that box after its first passes.

Not run
-------

The fill, both ECO stages, the GDS, the views, the routed picture and the
sign-off run. The router's counts differ from those noted for r45 on the
same inputs (70,869 and 28,613 after the first two passes). r45's reports
were lost, so the difference was not looked into.
