First whole sign-off run on the routed block
============================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on commit ``dada1ae``, from
an empty build folder: synthesis to GDS, the hand-off views (each corner in
a session of its own), ``signoff run signoff/isu.toml -j 14 --record`` and
the project's own checks. Stages up to global routing gave the figures of
r13 again (setup at SS -77.8 ps / -2,541.8 ps on the global routes, hold
+13.9 ps at FF after the tree; 2,318 congestion markers after the first
route). Each stage log ended at (UTC, the run started about 09:41):
synthesis 09:46, placement 10:05, tree and repair 10:43, global route 11:24,
detailed route with antenna check and extraction 12:51, fill and GDS 12:56,
views 13:00; the sign-off run and the project checks after it ended about
14:07.

Detailed routing, 6 passes at most (commit ``dada1ae``), 14 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
   * - 0
     - 40,758
   * - 1
     - 13,424
   * - 2
     - 12,624
   * - 3
     - 6,312
   * - 4
     - 5,819
   * - 5
     - 5,477
   * - 6
     - 5,221

The antenna check after it found 0 net and 0 pin violations, so no second
round ran.

Sign-off verdict: ``SIGNOFF FAIL isu (not signed off)``. Passed: lock, size,
design, bench, coverage, mutants, goals. Open under pending rows: rtl,
routing, drc, lvs, slack, clocks, electrical. The other checks failed only
because their pending rows (written before the layout existed) had nothing
left under them; those rows are removed in the commit that records this run.

.. list-table::
   :header-rows: 1

   * - item
     - func
     - shift
   * - setup at SS
     - -119.9 ps, -61.2 ns, 1,953 endpoints
     - -4,157 ps (rst_n to the alarm synchronizer), 1 endpoint
   * - setup at TT / FF
     - met
     - -3,811 / -3,620 ps, the same endpoint
   * - hold at SS
     - -74.1 ps, -2.88 ns, 186 endpoints
     - -74.1 ps, 187 endpoints
   * - hold at TT
     - -80.5 ps, -11.0 ns, 646 endpoints
     - -80.5 ps, 645 endpoints
   * - hold at FF
     - -86.7 ps, -44.8 ns, 2,101 endpoints
     - -86.7 ps, 2,103 endpoints
   * - removal at SS
     - met
     - -17.6 ps to the port reset synchronizer, 4 of 6 endpoints

Other figures of the run: static drop 0.91% on VDD (at u_bank1.u_data4) and
1.46% on VSS (at u_bank0.u_data2), limit 3%; at the sensor 0.37% on VDD and
0.33% on VSS (project check on the run's ir results), limit 2%; DRC deck
22,870 markers on 96 of 480 windows; router markers 43,731; 131 shorts in
LVS; 586 pins over the slew limit at SS; port register skew 154.6 ps at SS;
power 110.6 mW on the workload at TT (98.1 mW of it the SRAMs' Liberty);
wire 949,924 um. Project checks on the final database: utilization 53.6% at
the floorplan, sensor position, halo and blockage, pin sides and layers,
macro orientation, taps, top layer M7, 16 scan chains of 822/823 flops, SLVT
8.16% of 65,988 cells; scan shift simulation through every chain and the
four-state reset simulation pass.

Read, not yet acted on:

- The routed netlist differs from the RTL in the rtl check (36 of 543
  outputs, 6,971 of 13,052 registers), while equiv and gatesim pass. The
  cause has not been read.
- Hold went from +13.9 ps at FF after the tree to -86.7 ps on the routed
  block: the setup repair on the global routes and the routing itself were
  not followed by hold repair, and the flow judged hold at FF only.
- The shift setup miss is a single path from rst_n to the alarm
  synchronizer's first stage (a synchronous reset pin), which the shift
  constraints time at the full shift period; the constraint has not been
  read yet.
- The DRC and router markers lie mostly around x = 137 to 152 um, the
  congested column of r13.

Layout picture of the streamed GDS: ``r14_routed.png``
(``scripts/gds_png.py``).
