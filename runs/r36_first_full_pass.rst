r36: first full pass of the flow on release 1.1
===============================================

``make views BUILD=...`` at the pinned 12 threads on commit ``b25a870``
(RTL and flow of ``60b8432``), continued from r34's placed database in its
own build folder, and from the threshold voltage ECO on, commit ``2de7ac6``,
whose only flow change is that stage's fix (below). Then, with ``build/isu``
pointing at that folder, the steps of ``make signoff`` one by one on commit
``2de7ac6``: ``signoff run signoff/isu.toml -j 12``, started once the GDS
was written and beside the views, and the project's checks once the views
were written. The commits after ``b25a870`` change the bench, the documents,
the sign-off run's patience and the threshold voltage ECO; only the last is
an input of a flow stage, and only that stage and those after it ran on it.
r35's placement ran beside the tree stages, and CI's run beside the
global-route stages.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS at SS, ps
     - setup TNS at SS, ps
     - hold WNS at FF, ps
   * - placement (r34)
     - 31 min
     - -110.9
     - -147,076
     - +0.9
   * - tree
     - 6 min
     - not loaded
     - not loaded
     - not loaded
   * - setup repair after the tree
     - 32 min
     - +3.1
     - 0
     - not loaded
   * - hold repair at FF
     - 2 min
     - not loaded
     - not loaded
     - +0.8
   * - setup repair again
     - 3 min
     - +10.1
     - 0
     - not loaded
   * - hold repair again
     - 2 min
     - not loaded
     - not loaded
     - +15.0
   * - global route, repair on its parasitics
     - 57 min
     - +16.7
     - 0
     - not loaded
   * - hold on global routes (before, after repair)
     - 4 min
     - not loaded
     - not loaded
     - -96.4, then -1.4
   * - setup on global routes (before, after repair)
     - 26 min
     - -228.9, then +16.8
     - -68,714, then 0
     - not loaded
   * - detailed route and extraction
     - 71 min
     - -150.5 (both corners loaded)
     - -2,889
     - -162.2 (both corners loaded)
   * - fill, extraction
     - 4 min
     - -150.5 (both corners loaded)
     - -2,889
     - -162.2 (both corners loaded)
   * - hold ECO, 3 rounds at FF alone
     - 58 min
     - not loaded
     - not loaded
     - -15.1, then -2.2, +3.2, -0.1
   * - threshold voltage ECO, SS alone (first try)
     - stopped in round 2
     - -84.2, then +4.2 after round 1's swaps
     - not recorded
     - -0.1 after round 1
   * - threshold voltage ECO again, 3 rounds (the third found nothing to swap)
     - 19 min
     - -84.2, then +4.2, +7.1
     - 0
     - -0.1
   * - GDS, sign-off database
     - 2 min
     - +7.1
     - 0
     - not loaded
   * - views, SS and FF in a session each
     - 5 min
     - written
     - written
     - written

Each stage loads one corner alone and reports that corner.

From -110.9 ps placed, the setup repair after the tree reached +3.1 ps in
32 minutes (r33 took 59 and 32 minutes from -358.2 ps and ended at
-207.2). The repairs fix stage C's decision by sizing and buffering; the
RTL was not changed for this pass.

Global routing of 115,499 nets left an overflow of 84 after the router's
iterations (6 on M2, 55 on M4, 23 on M6), with 49 congestion markers of one
track each. 31 lie in one row over the data macro ``u_bank0.u_data0`` (x 88
to 104 um, y 34 um), where two nets share the one horizontal track that the
macro leaves them, and 5 more over the macros at x 121 to 141 um; 10 lie in
the logic between the data macros and the tags (x 174 to 196 um, y 94 to 107
um), and 3 at the north edge beside the bank 1 tag macro. Usage was 52% on
M2, 46% on M3 and 44% on M4. The incremental routes after repair wrote no
congestion report, and that is not counted as zero.

The hold repair on global routes found -96.4 ps at FF, on the fill buffer
into ``u_coherence.u_fetch.fill_line``, whose capture clock arrives through
a leaf buffer that reads 197 ps on the global routes. Its hold buffers then
put setup at -228.9 ps on the same paths (three HB4 cells of about 115 ps
each ahead of ``fill_line[92]``), and the setup repair on global routes,
which keeps the hold buffers, brought it back to +16.8 ps.

Detailed routing ran 61 passes: 72,446 violations after the first, 1,787
after the fourth, 78 after the tenth, and one from the 36th on, an M3
spacing between a signal wire and the top edge of ``u_bank1.u_data1``
(125.6, 86.3 um). The hold ECO's routes of changed nets and their
neighbours ended at 0 violations in its last round. The route holds
1,504,141 um of wire and 1,745,282 vias.

The stage reports of routing and fill load both corners, and with both
loaded the timer gives the FF view the SS delays of part of the clock tree
(the trap that 'signoff help closing' names): there hold at FF reads
-162.2 ps, on ``axi_arvalid`` into ``u_regs.read_pending`` and the reset of
the register interface's synchronizer, and setup at SS -150.5 ps, on the
fetch table's state into ``u_regs.rdata_q`` in the ``clk_reg`` group. The
ECO sessions load one corner each and read -15.1 ps of hold at FF and -84.2
ps of setup at SS on the same database. Those single-corner figures are the
ones the ECO stages act on; sign-off's own are below.

The threshold voltage ECO's first round swapped 3,348 cells to a faster
flavour and reverted none, taking setup at SS from -84.2 to +4.2 ps. Its
second round swapped two flops (``u_coalesce.first[18]``,
``u_bank1.c_tag[15]``), and its hold phase stopped: it read the swap list
as Tcl lists, which dropped the backslashes of the escaped flop names, and
looked up an instance that does not exist. The lists are now split at
blanks (commit ``2de7ac6``), and the stage ran again from the hold ECO's
database, which was unchanged.

The first try's setup session also listed clock leaf buffers over the 320
ps slew limit at SS (worst 393.5 ps at ``clkbuf_leaf_34__096717_/A``).

On the final database those leaves still read 440 to 460 ps at SS (the
threshold voltage ECO's report): they are the leaf buffers of the fill
buffer's gated clock (net ``_096727_``), where one buffer of the tree
drives eleven leaves over 60 fF, and one leaf's delay read 197 ps already on
the global routes. The tree, not the data paths, is the next thing to mend
there.

Sign-off
--------

``signoff run signoff/isu.toml -j 12`` ran twice on this build. The first
run (commit ``2de7ac6``) was stopped after 91 minutes, in the timing audit
of func at SS, so that its session could land; it wrote no verdict. The
second run, on commit ``50b00f9`` (whose changes after ``2de7ac6`` are
records and the README), ran whole in 2 h 13 min and ended ``SIGNOFF FAIL``: 23 checks
pass, rtl, slack, clocks, electrical and record fail, goals is open on the
pending die area, and frozen, antenna, rebuilt, levels and faults have
nothing to judge. The first run's 17 results were the same.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, coverage, equiv, placement,
       gatesim, mutants, crossings, grid, parasitics, corners, lvs, power,
       drc, ir, routing, macros, sdc, constrained, exceptions
     - pass (mutants 29 of 30, control 20 of 20, survivor 29 equivalent;
       LVS clean; the DRC deck on 113 of 561 windows; static drop 0.90% on
       VDD and 1.54% on VSS; 0 routing violations, opens or shorts; power
       122.9 mW at TT on the workload run)
   * - rtl
     - fail: ``req_flit[0]`` differs from the RTL, 70 registers undecided
   * - electrical
     - fail: 21 to 23 pins over the 320 ps slew limit in each mode and
       corner, worst 460.3 ps at SS at ``clkbuf_leaf_77__096727_/A``
   * - slack
     - fail: func setup at SS -27.1 ps (7 of 37,793 endpoints, worst
       ``snp_flit[23]`` into ``u_coherence.u_snoop.slot[23]``); hold at SS
       -18.3 ps (61 endpoints, worst a data macro's ``rd_out[26]`` into
       ``u_coherence.u_snoop.kept_beat[90]``); hold at FF -0.15 ps (1
       endpoint, ``datin_data[13]`` into ``line_data_upper[269]``); the same
       in shift
   * - clocks
     - fail: port register skew 72.3 ps at SS (130 of 1,324 port registers
       over 62.5 ps), 78.8 ps at TT and 82.5 ps at FF (2 over), worst
       ``u_coherence.u_fetch.fill_line[348]``; clock slew at TT 92.0 ps
       against 60 ps on 134 of 17,982 register clock pins, worst
       ``u_coherence.u_fetch.line_data_lower[476]``, in both modes
   * - record
     - fail: runs/signoff.csv holds release 1.0's run of record, and eleven
       figures differ from it (synthesized cells, areas, slack, power, wire
       length, timed endpoints, the long-trip stash rate) or are not in it
       (the mixed long-trip rate). A run that fails is not recorded there.
   * - goals
     - open: the die area, pending (55,315 um2 against the 1.0 outline)
   * - frozen, rebuilt, antenna, levels, faults
     - not applicable (nothing frozen, no rebuilt view or hardened block
       listed, no antenna rules in the kit, no fault listed)

The electrical and clocks failures have one cause. The fill buffer's gated
clock (net ``_096727_``) has a tree buffer at x = 155 um driving ten leaf
buffers between x = 66 and 115 um (net ``clknet_3_0_0__096727_``): the tree
stage's estimate, with clock wires taken as M5, found no slew over the
limit, but on the global routes those leaves already read 440 to 460 ps.
On r36's global-route database (read again with SS alone) that net has 348
um of global route (120 um on M4, 177 on M5, 27 on M6, 24 on M7) and 52 fF
of wire for leaves that span 49 x 42 um, with the driver and the tree
builder's dummy load (``clkload950``) 40 um east of the nearest leaf. The
fill line and line data registers behind those leaves get slow clock edges
(92 ps at TT) and arrive late (the port skew). The tree has to be checked on
global-route parasitics and the far leaves given a buffer of their own; that
is closure work.

The rtl check proves the routed netlist against the RTL. It finds the REQ
output ``req_flit[0]`` different and leaves 70 registers undecided
(``req_flit[28]`` and up, ``event_snoop_state[1]`` of both banks), with no
miss in the gate-level simulation or in the proof of the netlist against
synthesis (equiv). The netlist holds one flop, ``u_coherence.req_flit[1]``,
behind the REQ register's clock gate with its input tied high, for REQ flit
bits 1 and 0 (the two low opcode bits, 1 for both ReadUnique and
WriteBackFull), where the RTL holds two registers. Release 1.0's synthesis,
run again from its tag, merges the same two bits as well (into a flop with a
synchronous set), and release 1.0's run of record passed the check; why the
1.1 netlist fails it was not found. Synthesis now keeps the register's bits
apart, and on r37's placed netlist the check passes (runs/r37).

Project checks on the final database, run by hand as ``make signoff`` runs
them: the floorplan and scan chain check passes (utilization 0.552 at
floorplan, 16 chains of 1,123 or 1,124 flops), the SLVT share is 7.44% of
118,810 cells (limit 28%), scan port timing passes at SS and FF, the scan
shift simulation passes on the hand-off netlist, and the four-state reset
simulation passes. The sensor drop check, on the second sign-off run's ir
results, passes: 0.24% on VDD and 0.18% on VSS at the sensor (limit 2%).

``signoff run --early`` on r34's placed database (the start of this pass),
the second mode:
``SIGNOFF PARTIAL``, with lock, placement, exceptions, constrained and sdc
passing (76,623 timed endpoints, 16 exceptions).

The routed picture is ``runs/r36_routed.png`` (``scripts/gds_png.py`` on the
final GDS).
