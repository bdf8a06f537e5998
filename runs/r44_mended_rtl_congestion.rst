r44: the mended RTL's first layout, and global-route overflow on the upper layers
=================================================================================

r44 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` from a fresh clone of
commit ``9242cd5``, the first commit with the mended RTL, with an empty build
folder and the pinned 12 threads. During placement the clone was
fast-forwarded twice, to ``d8c59b7`` and then ``110296a``. Those commits
change only the global-route and ECO scripts, the README and the documents,
so every stage up to the tree ran on the same flow inputs as ``9242cd5``.
r44 was stopped in the first setup repair on global routes. Its successor
r45 is a fresh clone of ``3281ae1``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min
     - 105,807 cells (102,218 before the mends, r32)
   * - floorplan and grid
     - 3 min
     - starting utilization 54.6% (15,323 um2 of cells after the scan swap)
   * - placement
     - 44 min
     - setup +51.3 ps at SS, hold +9.8 ps at FF, SLVT 7.1% of cells
   * - tree (3_1)
     - 7.5 min
     - 65 tree buffers moved onto their loads, 19 registers moved to a
       nearer leaf, 35 leaves split with 52 buffers added
   * - setup after the tree (3_2)
     - 7 min
     - -41.4 ps over 673 endpoints under the 10 ps margin, then +10.7 ps
   * - hold, setup, hold (3_3 to 3_cts)
     - 8 min
     - setup +9.9 ps at SS, hold +23.5 ps at SS and +14.8 ps at FF
   * - first global-route stage (4_1)
     - stopped after 95 min
     - global route 30 min 13 s with an overflow of 281; the slew repair
       after it showed no progress in 75 minutes

Overflow
--------

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      1054877    553874    52.51%      2 / 0 / 33
   M4      1242765    562580    45.27%      3 / 0 / 123
   M6      1198246    504673    42.12%      2 / 0 / 121
   Total   7635752    2750854   36.03%      8 / 2 / 281
   [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%

The r43 probe, run on the RTL from before the mends with the same flow, routed
the same stage with no overflow at 31.98% usage. r44's placement has 6.7% more
wire by HPWL than r43's (1,219,704 against 1,142,907 um), for 3.5% more
cells. The overflow lies in gcells at the west edge of the bank 0 data
column, at x 80 to 120 um over the whole height. It is horizontal, on M6 over
the macros and on M4. The nets named there are mostly repair buffers' nets,
so the units behind the extra wire were not identified.

The slew repair on those routes made no progress report in 75 minutes. A
stack sample of the process shows why: each repeater's parasitics call the
global router for its dirty nets (``updateDirtyRoutes``), and FastRoute then
recounts the overflow of every edge (``getOverflow2Dmaze``,
``check2DEdgesUsage``).

The routing layers' adjustments hold 5% of M5 to M7 back for detailed
routing, although no cell pin sits there. Two global routes of r44's tree
database, run by a probe script outside the flow:

.. list-table::
   :header-rows: 1

   * - probe
     - M4
     - M5 to M7
     - overflow
     - usage
     - time
   * - r44
     - 0.15
     - 0.05
     - 281
     - 36.03%
     - 30 min 13 s
   * - g1
     - 0.15
     - 0
     - 0
     - 32.08%
     - 12 min 22 s
   * - g2
     - 0.10
     - 0
     - 0
     - 31.92%
     - 6 min 40 s

Commit ``8161ba4`` takes g1's setting into every session that routes
globally, which is the smaller change. M4 carries the macro and port pins, and
its reserve was left as it was.

Synthesis on a bench change
---------------------------

After ``8161ba4`` was pulled into r44's clone, ``make signoff`` began again
with synthesis, because the synthesis stamp hashed all of ``design.json``
and the new bench runs had changed it. Each later stamp hashes the one before
it, so every stage would have run again. Commit ``3281ae1`` makes synthesis
hash the top and the RTL file list alone, as settings, and the RTL files by
content. r45 starts from there with an empty build folder.

Probe p44: the global-route stages on r44's tree
------------------------------------------------

r45's synthesis and grid came out identical to r44's (same ``synth.v`` and
``1_pdn.odb`` checksums). So the flow of ``3281ae1`` was run stage by stage, at
12 threads, on r44's tree database beside r45, as a preview of its later
stages:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - first global-route stage (4_1)
     - 51 min
     - global route 12 min 6 s, no overflow, usage 32.08%; slew repair 646
       violations, 1,294 buffers; setup from -93.5 ps (1,068 endpoints) to
       -14.6 ps at iteration 272, held there by the sizing phase to its
       iteration limit of 500 (TNS -648 to -55 ps); useful skew on 9
       registers, -0.9 ps; second part +9.3 ps; +3.6 ps at the end of the
       stage
   * - hold on global routes (4_2)
     - 3 min
     - hold -3.4 ps at FF on one endpoint, left to the hold ECO
   * - second setup stage (4_3)
     - 5 min
     - +4.2 ps at SS, hold +20.0 ps at SS; 25 and 5 endpoints repaired in
       the two parts

Not run
-------

At the time of this record, p44's detailed route had started, and r44 itself
was not routed. sign-off, the ECOs and the views did not run on either.
