r47: DAT-in pins west of tag 0 and a keep-out at the tag pin edges
==================================================================

r47 continues from r46's synthesis in the working build folder (the same
netlist, so the synthesis stage was up to date) with the changes that r46's
stalled detailed route called for (runs/r46). It went through three
placements and was stopped in the first setup repair after the tree. It has
no global route.

What changed
------------

- The DAT-in pins keep to the north edge west of tag 0 (``flow/place.tcl``).
  On r46 the placer had put them over tag 0 and its pin edge, with the input
  buffers, hold chains and DAT-in registers of the coherence engine in the
  rows in front of the tag's pins.
- Standard cells keep 5 um from each tag macro's pin edge along the tag's
  height (``flow/floorplan.tcl``). The tag's 256 read data pins stand on
  every M4 track of the lowest 12.3 um of the edge, and r46's markers lay
  within 4 um of that edge (3,844 of 5,383).
- The floorplan check holds both (``scripts/check_floorplan.tcl``). It fails
  on r46's placement (326 DAT-in ports off their span, 1,430 cells in the
  keep-outs) and on a copy with one DAT-in pin moved over tag 0
  (``tests/cases/move_pin.tcl``).

Placements
----------

.. list-table::
   :header-rows: 1

   * - attempt
     - flow
     - result
   * - a, DAT-in pins only
     - ``flow/place.tcl`` of ``92ccaf5`` on r46's floorplan
     - placed in about 50 minutes beside other work; setup +38.9 ps at SS
       with ideal clocks, hold +7.3 ps at FF, cell area 30,906 um2. The DAT-in
       pins stand at x 60 to 93 um, but the REQ and RSP-in pins moved onto
       x 120 to 150 um, and stash engine cells followed them into the strip
       in front of tag 0's pins (below).
   * - b, with one blockage over the whole keep-out
     - ``92ccaf5``
     - stopped by the placement check: ``[WARNING DPL-0004] Placed in rows
       check failed (436)``, the 88 taps and 348 end caps that the tap
       step had put beside the tag edges (their near sides 1.04 and 1.37 um
       from the edge), inside the blockage
   * - c, one blockage a row from the row's last tap
     - ``184d9bd``
     - placed in 2,868 s (12 threads); setup +40.3 ps at SS, hold +11.2 ps
       at FF, cell area 30,865 um2. The floorplan check found 37 cells in the
       keep-outs: 15 on the two rows that cross the tags' lower edges,
       which the blockages had left out, and 22 in the gaps between taps and
       end caps beside tag 1. Commit ``8633610`` covers every piece of each row
       between its taps; a probe found 89 rows with an open piece on c's
       floorplan and none on the new one, and the check passes on a
       global-only placement of the new floorplan.

Cell fill beside the tag pin edges on the placed databases (cell area by
cell centre over box area, by a probe script outside the flow; r46's figures
here are of its placed database, before the tree and hold repair):

.. list-table::
   :header-rows: 1

   * - box, um
     - r46
     - a
     - c
   * - x 126 to 146, y 100 to 168, east of tag 0's pins
     - 45.8%
     - 46.5%
     - 38.1%
   * - x 233 to 253, y 100 to 168, west of tag 1's pins
     - 40.4%
     - 36.5%
     - 31.4%
   * - x 126 to 146, y 140 to 168
     - 46.3%
     - 47.9%
     - 34.7%
   * - x 131 to 151, y 100 to 168, just past c's keep-out
     - 47.6%
     - not measured
     - 46.8%
   * - x 92 to 110, y 95 to 115, the strip under tag 0
     - 50.0%
     - not measured
     - 48.6%
   * - x 60 to 93, y 140 to 168, under the new DAT-in pins
     - 40.7%
     - not measured
     - 45.0%

On r46 the box east of tag 0's pins went from 45.8% placed to 53.4% before
detailed routing, when it held 395 hold buffers and 166 input buffers, mostly
on the DAT-in inputs (runs/r46). On c the DAT-in pins, their input buffers
and their registers stand in the west region, where the hold repair after
the tree puts its buffers at the pins; r47 did not get that far. The cells that the keep-out displaces stand just past it
(46.8%), and the strip under tag 0, where 809 of the 5,383 markers of
r46's ninth pass lay (x 92 to 110 um), is as full as before.

Tree and the first setup repair
-------------------------------

The tree stage took 603 s. The setup repair after it began at -79.3 ps with
1,805 failing endpoints at SS, against -41.4 ps and 673 on r46, where the
same stage ended at +11.0 ps in about 7 minutes. After 120 iterations in 41
minutes it stood at -27.1 ps, and the run was stopped.

The worst path on the tree (a probe on ``3_1_tree.odb`` with placement
parasitics, SS alone) runs from the fetch table's line address register
``u_coherence.u_fetch.fetch_addr[1791]`` to the coalescing buffer's
``u_coalesce.second[9]``: 1,109 ps of data from a register behind a clock
gate, clocked at 674.2 ps, into one on the ungated register tree, clocked at
530.2 ps, so that the tree's skew takes 144 ps of the path's slack. The
other failing endpoints at the top of the list are coalescing buffer and
ingress registers. The means of the register groups moved little between
r46's placement and c's: the fetch table's address registers from (40.8,
128.0) to (44.1, 133.2) um, the coalescing buffer's ``second`` registers from
(6.9, 51.6) to (13.0, 57.3), and the DAT-in registers from (110.6, 135.3) to
(79.4, 159.2).

The tree itself is slower than r46's. A probe on both tree databases
(placement parasitics, SS alone) grouped the registers by the clock gate or
port whose tree clocks them:

.. list-table::
   :header-rows: 1

   * - registers
     - r46 tree, ps
     - r47 tree, ps
   * - all 18,197, mean clock arrival
     - 566.8
     - 615.0
   * - earliest and latest register
     - 479.4 and 617.3
     - 545.1 and 680.3
   * - the 5,853 on no clock gate: mean, earliest, latest
     - 579.7, 551.9, 617.3
     - 617.4, 593.7, 664.9
   * - the gates of 48 to 54 registers that move most (14 gates)
     - 531.6 to 583.4
     - 629.0 to 673.0 (88 to 134 ps later)
   * - the gates of 256 registers
     - 604.0 to 607.1
     - 605.1 to 608.3

The gate of the worst path's launch register, ``_187290_``, stands at (49.2,
96.9) um on r47 behind 12 buffers, 7 of them delay buffers the tree builder
added, against (60.2, 96.1) behind 14 buffers (8 delay buffers) on r46; its
registers arrive at 671.7 ps on average against 583.4. Why the tree builder
balanced these subtrees later on this placement was not found.

Clock gates moved to earlier taps
---------------------------------

Bypassing the delay buffers ahead of the late gates would have moved gates
whose registers arrive near the mean too: a probe that bypassed a buffer only
where no register below it would end more than 20 ps before the mean found
none to bypass. A second probe on r47's tree database moved the clock pin of
each gate whose registers arrive more than 30 ps after the mean onto an
earlier tap of the tree, chosen as the SRAMs' taps are, at three ps an um of
extra wire (SS alone, placement parasitics, 3 threads):

.. list-table::
   :header-rows: 1

   * - step
     - gates moved
     - setup WNS at SS, ps
     - setup TNS at SS, ps
   * - r47's tree
     - none
     - -79.3
     - -42,461
   * - first round
     - 30, the farthest tap 8.6 um away
     - -62.0
     - -22,376
   * - second round
     - 5
     - -48.6
     - -14,122

The worst endpoints left are the coalescing buffer's ``second`` registers.
The tree stage does this in up to three rounds since commit ``164bf18``
(``flow/cts.tcl``, late gated subtrees). Hold after the move was not read in
the probe.

Not run
-------

The hold repairs after the tree, global routing and its repairs, detailed
routing and everything after it. r48 starts from the floorplan of
``8633610``, with the late clock gates moved in the tree stage.
