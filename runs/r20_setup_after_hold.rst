Setup repaired again on global routes after the hold stage
==========================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on commit ``f591fad``,
resumed from r19's build folder: every stage up to ``4_2_hold`` was up to
date (same inputs as r19, at 10 threads), and the new stage ``4_3_setup``,
detailed route, fill, GDS, views and the sign-off run ran anew at 14 threads.

Why: on r19's ``4_2_hold.odb``, setup at SS on the global routes read
-41.4 ps (a probe with SS alone), against +20.1 ps before the hold stage, at
``u_coalesce.state`` and the age-matrix bits that missed by up to 36.3 ps at
sign-off. The hold stage judges setup from FF with scaled late delays, which
read it as met.

The stage (88 s) read -41.3 ps / -1,218.6 ps before repair, found 257
endpoints under its 20 ps margin, resized 19 instances (4 up, 15 to a faster
threshold voltage) and inserted 1 buffer, and read +20.1 ps after the
incremental global route. Detailed route: 29,967, 5,630, 4,230, 162, 5, 2,
1, 1, 0 violations after passes 0 to 8, 19.2 minutes. No "short-edged
segment" warning in the stream.

.. list-table::
   :header-rows: 1

   * - item
     - r19
     - r20
   * - setup, func, SS
     - -36.3 ps, -0.43 ns, 40 endpoints
     - -13.4 ps, -0.22 ns, 33 endpoints (worst ``u_bank0.w_install`` to
       ``u_bank0.u_data7.u_ram/wd_in[40]``)
   * - hold, shift, FF
     - -0.1 ps, 1 endpoint
     - -0.25 ps, 1 endpoint (``axi_araddr[2]`` to ``u_regs.read_addr[2]``)
   * - pins over the slew limit, SS / TT / FF
     - 30 / 30 / 99, worst 336 ps at SS
     - 84 / 83 / 91, worst 367 ps at SS and 387 ps at FF, scan enable pins
       (``u_coherence.req_flit[21]``)
   * - routing rules, DRC deck, LVS, rtl
     - pass
     - pass
   * - port register skew at SS
     - 62.1 ps, met
     - 63.2 ps, 2 of 1,195 over (``u_bank0.plru_q[7]``); met at TT and FF
   * - clock slew at TT
     - 60.8 ps on 1 pin
     - 61.3 ps on 1 pin (``u_stash.data[1563]``)

Slack at every corner (ps; sign-off, extracted):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - func setup
     - -13.4 (TNS -215.5, 33 endpoints)
     - +108.7
     - +167.3
   * - func hold
     - +35.6
     - +21.9
     - +3.0
   * - shift setup
     - +723.1
     - +875.8
     - +966.7
   * - shift hold
     - +28.3
     - +7.6
     - -0.25 (1 endpoint)
   * - shift removal
     - +86.3
     - +60.0
     - +48.2

Sign-off verdict: ``SIGNOFF OPEN isu (not signed off)``, 25 passed; open:
slack, clocks, electrical. Static drop 0.91% on VDD and 1.46% on VSS, at the
sensor 0.37% and 0.33%; power 109.7 mW at TT; 796,026 um of wire, 836,313
vias; 64,828 placed cells, 10,523 um2. Project checks all pass (floorplan and
scan chain checks, SLVT share, sensor drop, scan shift simulation, four-state
reset simulation).

Read: pins over the slew limit at SS rose from 30 to 84, all on scan enable
nets, and ``u_bank0.plru_q[7]`` moved 1 ps over its port skew bound. Only the
new setup repair (19 cells resized, 1 buffer) and the detailed route that
followed it changed; which of them raised the scan enable slews was not
read. Next: slew repair at SS
after that setup repair on the global routes, and the cause of the scan
enable slews, which neither repair at SS nor at FF on global routes removed.

The routed picture is ``runs/r20_routed.png``.
