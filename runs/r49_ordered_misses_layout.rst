r49: the layout of the RTL of 6bca41d
=====================================

r49 is ``make groute`` and then ``make route`` in a worktree of ``main`` at
``6bca41d``, whose RTL adds the queue of waiting misses (``62ac891``) to the
mends that r46 and r48 carry. It uses the flow of ``af03069`` and the
floorplan of ``8633610`` (DAT-in pins west of tag 0, cells 5 um from both
tags' pin edges), at the pinned 12 threads, from a new synthesis. A first
start on the RTL of ``62ac891`` was stopped in placement, because the
four-state check could not compile one of its loops; ``6bca41d`` rewrites
that loop with the same logic, and the run began again from synthesis.

Stages
------

Setup is at SS and hold at FF unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - r49
     - r48 (r46's netlist)
   * - synthesis
     - 223 s
     - 104,558 standard cells, 13,899 um2
     - 105,788 cells, 13,997 um2 (r46)
   * - floorplan and grid
     - 41 s and 184 s
     - starting utilization 54.4%
     - 54.6%
   * - placement
     - 3,041 s
     - setup +44.8 ps, TNS 0; hold +15.7 ps; cell area 30,852 um2. The
       floorplan check passes
     - +44.1 ps; +11.4 ps; 30,871 um2
   * - tree (3_1)
     - 690 s
     - mean register clock arrival 551.8 ps at SS on placement parasitics;
       34 gates moved to an earlier tap in three rounds (23, 8 and 3),
       their registers 30.1 to 48.5 ps after the mean, each pin at most
       14.9 um from its new tap
     - 587.5 ps; 14 gates in two rounds
   * - setup repair after the tree (3_2)
     - 621 s
     - from -32.3 ps on 1,424 endpoints to +10.1 ps
     - from -36.3 ps on 699 endpoints to +10.2 ps
   * - hold, setup again, hold at the end (3_3 to 3_cts)
     - 188, 271 and 147 s
     - hold +8.1 ps with 2,148 hold buffers; setup +10.1 ps and hold +19.4
       ps at SS; hold +15.0 ps at the end; cell area 31,866 um2
     - hold +12.7 ps; +10.2 ps and +20.4 ps at SS; +15.0 ps; 31,893 um2

The tree stages took 32 minutes (r48: 34).

Global-route stages
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - r49
     - r48
   * - first global-route stage (4_1)
     - 4,375 s (r48: 2,805 s)
     - no overflow, usage 30.20%, 1,687,434 um of wire; 702 buffers on 367
       nets for 411 slew violations; setup from -78.0 ps on 1,993 endpoints
       to +6.4 ps in the first repair and +18.8 ps after the second; cell
       area 31,962 um2
     - no overflow, 29.60%, 1,657,825 um; from -75.1 ps on 1,695 endpoints
       to +6.0 ps and +16.5 ps
   * - hold on global routes (4_2)
     - 279 s
     - hold from -21.2 ps (TNS -575.1 ps) to +15.0 ps at FF with 768 hold
       buffers
     - from -28.0 ps to +6.4 ps
   * - second setup stage on global routes (4_3)
     - 626 s
     - setup from -99.3 ps (TNS -1,332.9 ps) to +13.4 ps at SS; hold +15.2
       ps at SS; cell area 32,040 um2
     - from -99.6 ps to +16.0 ps; +19.8 ps; 32,009 um2

The three stages took 88 minutes (r48: 57). Detailed routing started
once they had ended, on the database of 4_3.

Detailed routing
----------------

Detailed routing ended with no violation after ten passes, in 6,012 s for
the stage (r46 was stopped at 5,383 markers after nine passes in 2 h 40
min). The passes left 64,211, 15,095, 12,334, 775, 87, 53, 53, 3, 3 and 0
markers. r48 and r46 ran the same first passes on the older netlist:

.. list-table::
   :header-rows: 1

   * - pass
     - r49 markers
     - r48 markers
     - r46 markers
   * - 1
     - 64,211
     - 62,192
     - 81,861
   * - 2
     - 15,095
     - 14,696
     - 29,077
   * - 3
     - 12,334
     - 12,154
     - 27,396
   * - 4
     - 775
     - stopped
     - 9,464

After the third pass the router's report holds 1,931 markers (15.7%) in the
box x 80 to 140 um, y 80 to 160 um around tag 0's pin edge, against 1,538
(12.7%) on r48 and 13,303 (54.8%) on r46.

The routed block has 1,438,412 um of wire and 1,650,414 vias, and the
antenna check after routing finds no net or pin violation. Setup at SS on
the routed database, before fill and extraction, is -11.6 ps with TNS -89.3
ps. The worst path runs from the sensor's code into ``u_sensor_if``, and the
next from a snoop head register into the snoop mask.

Fill and extraction
-------------------

The fill and extraction stage (5_final) took 342 s. On the extracted block
setup at SS is -11.6 ps (TNS -89.3 ps) and hold at FF -14.2 ps (TNS -56.5
ps), which the hold ECO's first round read before its repair.

Hold ECO with hold buffers alone (flow of 6bca41d)
--------------------------------------------------

The first round at FF found 50 endpoints with hold violations, inserted 21
hold buffers (73 buffer cells), and routed again 2,629 nets: those of the
73 new cells and 2,483 nets of their neighbours. The router's passes left
5,145 and then 316 markers, and the third pass stopped at a pin without an
access point (``u_coherence.u_snoop.kept_beat[230]$_DFF_P_/SI``, DRT-1231).
The retry in a new session with that pin's net added stopped in its third
pass at another such pin (``u_stash.staging_line[370]$_DFF_P_/SE``). Each
attempt took about 40 minutes. The third attempt was stopped with the
session that ran it, in its second pass.

Hold ECO with slower flavours first (commit 4a0c279)
----------------------------------------------------

Each round now swaps the data cells on the paths within the 5 ps hold
margin one flavour slower (SLVT to LVT, LVT to RVT), step by step, and
undoes a swap that leaves a setup path through the cell within 20 ps; hold
buffers go only where the swaps leave a miss. A swap keeps the cell's
outline and pins, so a swapped cell is neither placed nor routed again.
``make eco`` ran the stage again from the database of 5_final in 9,505 s:

.. list-table::
   :header-rows: 1

   * - round
     - hold before
     - swaps
     - hold buffer cells
     - nets routed again
     - hold after extraction
   * - FF 1
     - -14.2 ps at FF
     - 51 (two steps: -9.9 ps, then -2.9 ps)
     - 25 at 4 places
     - 1,224
     - +4.5 ps at FF, 3 endpoints within 5 ps
   * - FF 2
     - +4.5 ps
     - 2
     - none
     - none
     - +2.8 ps, 6 endpoints within 5 ps
   * - FF 3
     - +2.8 ps
     - 3
     - 3
     - 182
     - +5.0 ps, none within 5 ps
   * - SS 1
     - +35.5 ps at SS
     - none
     - 1 slew buffer
     - 79
     - +35.5 ps at SS, none within 5 ps

Of the 56 swaps, 35 went from SLVT to RVT, 11 from SLVT to LVT and 10 from
LVT to RVT; none was undone for setup. Without swaps the first round had
needed 73 buffer cells and 2,629 nets. Round FF 1's first attempt stopped
again at ``u_stash.staging_line[370]$_DFF_P_/SE`` in the router's third
pass; the retry with that net added ended at 0 violations after eight
passes (3,677 markers after the first, 211 after the second). The routes of
FF 3 and SS 1 ended at 0 violations as well. Round FF 2 swapped cells only
and routed nothing, yet its hold after extraction read 1.7 ps worse than
before its swaps; the cause was not looked into. Setup at SS after the
hold rounds is -10.0 ps, left to the threshold voltage ECO.

The same scan flop's SE pin stopped the first attempt in both runs, with
different changed cells around it, so the pin's lack of access is likely a
property of the routed block rather than of the changes; each such stop
costs a 40-minute attempt. Keeping the pins that a round found without
access for the later rounds was not tried.

Threshold voltage ECO, GDS and views
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` continued from the hold ECO on the
same build folder with the flow of ``4a0c279``. The threshold voltage ECO
took setup at SS from -10.0 ps to +5.1 ps in one round, swapping 263 cells
faster and reverting none for hold (hold +5.0 ps at FF after extraction);
its second round found no path within the margin (759 s). The GDS took
124 s and the views about 8 minutes. The routed picture is
``runs/r49_routed.png`` (``scripts/gds_png.py`` on ``build/isu/final.gds``).

Sign-off on the database of the threshold voltage ECO
-----------------------------------------------------

``signoff run`` started once the views were written, in ``/work/main`` at
``2a0da14`` (the flow of ``4a0c279``). Checks that pass: lock, size, design,
structure, bench, coverage, equiv (the routed netlist against synthesis),
grid, gatesim (24 runs), mutants, lvs, drc, crossings, placement, power,
macros, electrical, parasitics, corners and ir. Two checks fail:

- slack, 43 of 45 items: hold at FF misses by 0.41 ps in func and 0.24 ps
  in shift on one endpoint, from ``ntf_ready`` through ``hold37832``,
  ``hold35739`` and ``input605`` (all BUFx4 SLVT) and an AND3 into
  ``u_regs.increment[3][0]``. Sign-off counts the input's budget from
  ``u_bank0.plru_q[38]``'s clock at 304.4 ps; the flow's stages count it from
  ``u_coherence.u_fetch.fetch_addr[1715]``'s at 314.5 ps and read +9.7 ps on
  this path, because ``flow/setup.tcl`` reads the SDC, and with it
  ``at_mean_arrival``, before any parasitics;
- rtl, 3 of 6 items: 32 of 543 outputs (``datout_flit[28]``, ``[39]`` to
  ``[68]`` and ``[70]``), 7,642 of 18,222 registers and 1,128 of 1,731
  macro inputs are not proved equal to the RTL. Two registers are reported
  as differing, ``u_coalesce.queued`` and ``u_regs.increment[1]``; 229
  registers of the RTL and 97 of the final netlist have no partner, among
  them ``u_coherence.u_fetch.ack_pick[0..39]``, ``request_pick[0..39]`` and
  ``u_coalesce.queued[0..5]``, which stand under the same names in both
  lists. Synthesis merged registers that are loaded alike: in
  ``build/isu/synth.v`` the 33 ports ``datout_flit[28]`` and ``[39]`` to
  ``[70]`` are all driven, through one inverter and buffers, by the single
  flop ``u_coherence.datout_flit[69]``, and ``fill_word`` keeps only bits 38
  and 39 as flops of its own (``u_coherence.u_fetch.fill_word[38]``,
  ``[39]``); the RTL's ``fill_nv``, ``fill_core`` and ``copy_settling`` have
  no flop of that name. The check pairs registers by name, so every cone
  that reads a merged register is left unpaired or undecided. Why the
  registers with equal names in both lists are not paired was not found.
  The gate-level runs of the bench (gatesim) and the proof of the routed
  netlist against synthesis (equiv) pass on the same block. A synthesis
  that keeps equal registers apart needs a new layout.

Port budget stage and its sign-off run (r49b)
---------------------------------------------

The flow reads the SDC before any parasitics, so ``at_mean_arrival`` picked
the port budgets' reference register without wire delays. The stage
``6_2_budgets`` (commit ``6237c90``) reads the SDC again once the
extracted parasitics are in, at FF alone. On r49's database it read hold
at FF -0.4 ps, as sign-off did, on the path from ``ntf_ready``, and swapped
``hold37832``, ``hold35739`` and ``input605`` from BUFx4 SLVT to LVT: hold
+4.3 ps at FF, no endpoint below 0 (259 s).

r49b is ``make signoff SIGNOFF_ARGS=--record`` in a second worktree at
``6237c90`` on a copy of r49's build folder, so that every stage up to
the threshold voltage ECO was up to date and only the new stage, the GDS,
the views and sign-off ran. Its checks that had reported when this record
was written all pass: lock, size, design, structure, bench, coverage,
equiv, grid, mutants, gatesim, drc, lvs, electrical, parasitics, slack (45
of 45 items), corners and crossings. Setup at SS is +5.1 ps and hold at FF
+4.3 ps in func (worst values of sign-off's timing at those corners). Its
rtl check reads the same netlist as r49's and is expected to fail the
same way.

Probe s1: a synthesis that keeps flops apart
--------------------------------------------

In a third worktree, ``flow/synth.tcl`` got two more lines after the
techmap step, where the bits of ``req_flit`` already get ``keep``:
``yosys opt_clean`` and ``yosys setattr -set keep 1 t:\$_*DFF*``, so that no
later pass merges two flops. Synthesis then gave 106,368 standard cells and
18,337 flops (r49: 104,558 and 18,219); ``datout_flit[28]`` drives only its
own port, and ``fill_word`` and ``fill_nv`` have a flop for every bit. The
change is not committed to the flow: it needs a new layout. ``signoff run
--only rtl`` was started on the probe's floorplan database (unscanned
flops) and stopped after 40 minutes: its first proof pass built a miter of
188 KB against r49's 6.1 MB and wrote 7.9 MB of counterexamples, so that
database does not stand in for a routed one, and the probe says nothing
yet of the rtl check.

Verdict of r49's run
--------------------

The run ended ``SIGNOFF FAIL isu (not signed off): 24 passed; failed: rtl,
slack, clocks, goals``, after more than four hours: the exception audits at
SS ran about 80 minutes each in one thread, func and then shift. Beyond
slack and rtl above:

- clocks, 11 of 13 items: clock slew at TT 60.656 ps against 60 on 3 of
  18,219 register clock pins in both modes, the worst
  ``u_stash.addr[1704]$_DFF_P_/CLK``; port register skew passes. The three
  pins were not looked into;
- goals, 6 of 7 items: only the pending die-area row fails, because the
  die area (56,762 um2 in the figures) passes; the row is removed;
- exceptions, constrained, sdc and routing pass; levels, faults and antenna
  are not applicable; record wrote 20 figures to ``runs/signoff.csv``
  (setup +5.1 ps, hold -0.41 ps, 1,438,400 um of wire, 122.75 mW).

The project checks after it pass: floorplan and scan chains (16 chains of
1,138 or 1,139 flops), SLVT share 8.48% of 120,809 cells, sensor supply
drop 0.25% VDD and 0.08% VSS, and the scan port check (every path from
``scan_en`` and ``test_mode`` met at SS and FF; worst hold 86.2 ps). The
scan shift simulation and the four-state check were still running when
this record was written.

r49b had passed every check that had reported, slack included, and was in
its exception audits when this record was written; it has no verdict.
