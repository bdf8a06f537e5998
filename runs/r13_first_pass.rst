First pass to GDS and sign-off
==============================

Hold repair that judges setup as at SS
--------------------------------------

In r12 the FF session that repairs hold saw setup at FF only, where paths
have about twice their SS margin, so it put delay cells where they made
paths miss setup at SS (774 of the worst 775 SS paths ran through a hold
buffer). OpenROAD's hold repair inserts no delay cell that would make a path
miss setup; it only needs to see SS-like setup. Commit ``e8741c6`` scales the
late data cell delays in the FF session by the ratio of SS to FF delays, and
puts the SDC's derates back after the repair. Hold is checked on early delays
and is not touched by the scaling.

The ratio was read on the database of ``3_2_setup`` (commit ``85c3239``),
FF alone, 4 threads, placement parasitics, against -19.7 ps / -1.06 ns at
SS alone:

.. list-table::
   :header-rows: 1

   * - late data cell derate at FF
     - setup WNS / TNS
   * - 1.0
     - +83.9 ps / 0
   * - 1.6
     - +24.3 ps / 0
   * - 1.8
     - +4.4 ps / 0
   * - 2.0
     - -15.5 ps / -66.7 ps
   * - 2.2
     - -80.0 ps / -4.8 ns

2.0 is the nearest. The three repair stages after ``3_2_setup`` were then run
again by the flow of ``e8741c6``, 8 threads, from the same database:

.. list-table::
   :header-rows: 1

   * - step
     - r12, commit ``87518a7``
     - this run, commit ``e8741c6``
   * - 3_3_hold: hold buffers, hold at FF
     - 3,168, +13.5 ps
     - 922, +13.5 ps
   * - setup at SS at the start of 3_4_setup
     - -241.3 ps / -65.8 ns
     - -125.9 ps / -9.7 ns, 685 endpoints
   * - 3_4_setup: setup at SS at its end
     - +10.1 ps
     - +4.4 ps
   * - 3_cts: hold buffers, hold at FF
     - 177, +13.6 ps
     - 10, +13.9 ps
   * - setup at SS after 3_cts (SS alone)
     - -210.2 ps / -9.5 ns
     - -108.1 ps / -5.6 ns
   * - time of the three stages
     - 
     - 4, 5 and 2 minutes

The worst path is still from ``snp_flitv``, to the enable of a clock gate
(``_91631_``), whose clock reaches it 257 ps before the registers' mean (369
against 626 ps at SS): with the port's 812 ps at the mean, 40 ps of
uncertainty and 37 ps of gating setup, the path from the port has 105 ps,
and a delay cell of 113 ps (at SS) stands on the port's net. The delay is there for
the snoop head registers: at FF their clock arrives 54 ps after the mean
(391.5 ps against 337.8 ps), and with the minimum input delay of 0 at the
mean, the short path through two OA21 cells needs it. Still to do: clock the
SNP capture registers at or before the mean, and take the clock gate's
enable from a register rather than from the port.

Global routing: fewer router iterations, setup repaired on the routes
---------------------------------------------------------------------

On the database of ``3_cts`` of commit ``e8741c6`` (922 + 10 hold buffers),
8 threads, the route stage of that commit (twenty congestion iterations)
ended with 7,113 overflow (M2 530, M4 2,332, M6 4,005), and
``flow/probe_groute.tcl`` (five iterations, 3 threads) with 2,849 (M2 388,
M4 865, M6 1,452) on the same database. More iterations spread the demand
(1,795,140 against 1,627,258 gcell edges) and raised the overflow after layer
assignment, as on the banks in halves (r10: 18,979 after five, 78,408 after
twenty). Commit ``6eda963`` caps the router at five.

The same probe on a copy of the database with the 32 M6 straps that cross the
data macros taken out (not a buildable grid, a bound on what the M6 straps
cost) gave 2,316 (M6 1,387): the straps are not what fills the column.

Counted on that database, 1,380 signal nets span x = 137 to 152 um with a
pin in the data rows (y < 100 um), where only M6 runs horizontally over the
macros: about 1,100 tracks over their 84 um of height, after the straps'
12% and the router's 5% adjustment. Traced back through buffers, the largest groups are
``bank_line`` (287), multiplexer outputs (OA222 223, AO21 178),
``u_coherence.datin_data`` (115) and ``claim_mask`` (115).

With five iterations the stage's global route found setup at SS at -193.3 ps
/ -281.4 ns (both corners loaded; -137.8 ns over endpoints in an SS
session), against -108.1 ps / -5.6 ns on placement parasitics: the nets that
go round the congested column are long. Commit ``e2119f5`` runs the stage
with SS alone and repairs setup on the global routes (half the failing
endpoints, hold buffers kept), 11 threads: 4,415 failing endpoints went to
125 in 50 minutes (1,970 resized, 207 buffers, 12 clones), and after the
incremental route the stage reads -77.8 ps / -2.5 ns at SS. Its first route
left 2,881 overflow (2,318 markers); the incremental route after the repair
wrote no congestion report.

Detailed routing
----------------

The route stage of commit ``e2119f5`` (40 passes at most), 11 threads, on the
database of the global route stage above. Violations after each pass, and
its time:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 40,758
     - 19 min
   * - 1
     - 13,424
     - 18 min
   * - 2
     - 12,624
     - 12 min
   * - 3
     - 6,312
     - 14 min

After the first pass the violations were on every layer from M2 to M7, most
of them end-of-line keep-outs on M2 (11,037), shorts (8,266) and
re-checks (7,586).
