r45: the mended RTL from a fresh clone, lost in detailed routing
================================================================

r45 is ``make signoff`` with ``SIGNOFF_ARGS=--record`` from a fresh clone of
commit ``3281ae1`` with an empty build folder and the pinned 12 threads. Its
first part ran to the first global-route stage and stopped with the session;
its second part resumed ``make signoff`` in the same clone, where the stage
stamps reused every stage up to the second setup stage on global routes, and
ran detailed routing until the machine that held the run was replaced during
the router's third pass. The build folder went with it, so r45 has no routed
database, no sign-off run and no picture. The figures below were read from
its stage reports while it ran.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - not noted
     - 105,807 cells, chip area 13,997 um2 (the same ``synth.v`` as r44)
   * - floorplan and grid
     - not noted
     - starting utilization 54.6% (the same ``1_pdn.odb`` as r44)
   * - placement
     - 37 min
     - setup +51.3 ps at SS, hold +9.8 ps at FF
   * - tree stages (3_1 to 3_cts)
     - about 18 min
     - setup +10.7 ps at SS after the tree's repair (3_2); hold +7.8 ps at
       FF after 3_3; setup +9.9 ps after 3_4; hold +14.8 ps at FF at the end
   * - first global-route stage (4_1)
     - 64 min
     - +3.6 ps at SS
   * - hold on global routes (4_2)
     - not noted
     - hold at FF from -55.1 ps to -3.4 ps, on one endpoint
       (``u_reset_sync_port.second_stage``), left to the hold ECO
   * - second setup stage (4_3)
     - not noted
     - setup at SS from -143.9 ps (TNS -10,930.7 ps) to +4.2 ps
   * - detailed route
     - lost in its third pass
     - 70,869 violations after the first pass, 28,613 after the second

Every stage figure up to 4_3 equals probe p44's on r44's tree database
(runs/r44), as the same flow on the same synthesis and grid should give.

Successor
---------

r46 is a fresh clone of ``c537628``. Since ``3281ae1`` only the bench, the
verification notes, the README and the run records have changed, and the
synthesis stamp hashes the top and the RTL files alone, so r46 runs the same
flow on the same inputs as r45.
