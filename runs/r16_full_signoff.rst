Whole sign-off run with the tags at the ends
============================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on the floorplan of r15
(commit ``6d5a38f``, shift constraints of ``832a790``), synthesis reused from
the same RTL and script, every later stage run anew. The first invocation
stopped in the hold ECO stage (below); the stage was then taken out of the
sign-off chain (commit ``802f1c6``) and the same command finished from the
routed database. Stage logs ended at (UTC): floorplan and grid 18:53,
placement 19:01, tree and repair 19:19, global route 19:24, detailed route
19:45, fill and extraction 19:47, GDS 20:08, views 20:10; the sign-off run
and the project checks about 20:52.

Global route, five iterations, after the setup repair on its routes::

   Total          5835583       1436796           24.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 978498 um

Detailed routing, 14 threads, 17.5 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations, this run
     - r14
   * - 0
     - 30,690
     - 40,758
   * - 1
     - 6,402
     - 13,424
   * - 2
     - 5,101
     - 12,624
   * - 3
     - 405
     - 6,312
   * - 4
     - 29
     - 5,819
   * - 5
     - 5
     - 5,477
   * - 6
     - 1
     - 5,221

The pass cap of ``dada1ae`` stopped it one violation short; the antenna
check found 0. With the cap removed (commit ``3f9d988``) the route stage was
run again on the same global route: passes 0 to 6 gave the same counts, and
passes 7 and 8 ended at 1 and 0 violations, in 25 minutes with a sign-off
run sharing the machine. That database is not the one signed off in this
run. ``signoff run --only routing,drc,lvs,antenna`` on it, after fill and
streaming, read the same rule markers as r16 within one (M4 corner spacing
2,118), the same deck markers (22,245) and the same 20 wires missing from the
GDS. So these markers are not violations that more routing passes remove.
The 20 missing wires match the 20 warnings of the GDS stream ("Joining path
(or parts of it) because of short-edged begin or end segments", on M2),
which points at the DEF reader of the stream step.

Sign-off verdict: ``SIGNOFF FAIL isu (not signed off)``, 20 passed; failed:
sdc; open: rtl, routing, drc, lvs, slack, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - item
     - r14
     - r16
   * - setup, func, SS
     - -119.9 ps, -61.2 ns, 1,953 endpoints
     - -52.1 ps, -1.49 ns, 94 endpoints
   * - setup, shift, SS
     - -4,157 ps (rst_n to the alarm synchronizer)
     - met
   * - hold at SS / TT / FF
     - -74.1 / -80.5 / -86.7 ps
     - -16.8 / -34.8 / -45.6 ps
   * - hold endpoints and TNS at FF
     - 2,101, -44.8 ns
     - 414, -6.5 ns
   * - removal, shift, SS / TT / FF
     - -17.6 ps at SS
     - -85.6 / -62.5 / -50.7 ps, port reset synchronizer
   * - sign-off router markers
     - 43,731
     - 36,259
   * - DRC deck markers (96 of 480 windows)
     - 22,870
     - 22,245
   * - LVS
     - 131 shorts, 11 wires missing from the GDS
     - no short, 20 wires missing from the GDS
   * - port register skew at SS
     - 154.6 ps
     - 89.6 ps
   * - clock slew at TT
     - 251 ps on 327 pins
     - 178.8 ps on 3 pins
   * - pins over the slew limit at SS
     - 586
     - 241
   * - static drop VDD / VSS
     - 0.91% / 1.46%
     - 0.91% / 1.46%
   * - drop at the sensor VDD / VSS
     - 0.37% / 0.33%
     - 0.37% / 0.33%
   * - power at TT
     - 110.6 mW
     - 109.5 mW
   * - wire
     - 949,924 um
     - 836,547 um

Project checks on the final database all pass: utilization 53.6% at the
floorplan, sensor position, halo and blockage, pin sides and layers, macro
orientation, taps, top layer M7, 16 scan chains of 822/823 flops, SLVT 6.21%
of 64,428 cells, the sensor's drop, the scan shift simulation and the
four-state reset simulation.

Hold ECO
--------

The hold round (``flow/eco.tcl``, FF alone, late data delays scaled to SS)
read hold at FF on the routed database as -45.6 ps / -6.5 ns over 982
endpoints, and inserted 153 buffers among 819 new or resized cells. Its
detailed route then stopped: with the incremental global route left at the
default layers, the guides went down to M1 and the router reported 6,380
pins that no guide reached and 5,788 broken nets before it ended without a
database. With the route stage's layers and adjustments set first (the
committed script), and only the nets of changed cells routed again, the first
pass of detailed routing stood at 1,318,480 violations at half way after six
minutes and was stopped. The cause is not read yet. The stage is outside the
sign-off chain until it routes cleanly.

Read, not yet acted on
----------------------

- The rule check's markers (minimum area on M2 to M5, corner spacing on M2
  to M4) are not among the router's own violations. r14 had the same kinds
  in about the same numbers, so they do not come from congestion.
- The shift constraints bounded rst_n to the alarm synchronizer's first stage
  with ``set_max_delay 10000``, which cleared the setup miss but broke the
  limit on max delays (1.25 ns). The bound on that stage is removed from the
  shift constraints after this run, so that the path is an ordinary shift
  path. ``signoff run --only sdc,slack`` on the same database then passes
  sdc (23 of 23 items), meets shift setup and leaves the slack items above
  as they were.
- The shift removal miss at the port reset synchronizer grew from -17.6 to
  -85.6 ps at SS with the new tree.
- The rtl check gives the same figures on the placed database as on the
  routed one, so it can be worked on without routing.

Layout picture of the streamed GDS: ``r16_routed.png``
(``scripts/gds_png.py``).
