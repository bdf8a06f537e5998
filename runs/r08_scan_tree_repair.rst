Scan placement and repair after the tree
========================================

This run is the flow of commit ``32381e0`` on the RTL of commit ``dece32a``,
with 4 threads: synthesis, scan swap, floorplan, grid, placement at density
0.5 with the chains stitched after global placement, and the clock tree. It
stopped in timing repair after the tree, which did not finish within the
session, so nothing here was routed.

Scan and floorplan
------------------

The scan swap replaced 13,160 flops by SDFHx1 and left out 6 reset
synchronizer stages and 2 synchronizer first stages::

   [INFO FLW-0306] Scan swap: 13160 flops, 6 reset synchronizer stages and
     2 synchronizer first stages left out.
   [INFO FLW-0333] Scan stitch: 13160 flops in 16 chains of 822 to 823,
     11437 of them behind clock gates, 63 clock gates on scan_en, 27361 um
     between flops

The scan flops raised the cell area from about 8,060 to 9,017 um2, so the
floorplan script sized a core of 293.76 x 149.04 um (53.6%). The strip of rows
under the tag macros grew from 13.92 to 18.14 um. The first grid check on this
floorplan failed (``PSM-0069``): tapcell had left an end cap inside the
sensor's keep-out, whose M1 blockage cut its rail. The floorplan script now
removes end caps from the keep-out. ``make scan-sim`` passed on the netlist
of this placement (16 chains, zeros and random bits, every flop read back).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS, ps
     - setup TNS at SS, ns
     - hold WNS at FF, ps
     - standard-cell area, um2
   * - placement, no scan (r06, density 0.5)
     - -62.3
     - -8.2
     - -1.8
     - 8,712
   * - placement with scan
     - -123.7
     - -21.8
     - -5.4
     - 9,746
   * - clock tree, before repair
     - -262.4
     - -142.1
     - -412.3
     -

Repair after the tree
---------------------

Setup repair of the worst tenth of the 5,104 failing endpoints took 660
steps in 20 minutes, to WNS -99.8 ps and TNS -115.7 ns, and was stopped there
there, because the hold call after it had wrong arguments and would have
stopped the stage. The repair of the worst twentieth had not reported after
30 minutes. A hold repair alone (without setup repair)
found 10,151 endpoints with hold misses at FF, WNS -412 ps, TNS -198 ns.

Reading the tree database, the hold misses end at:

.. list-table::
   :header-rows: 1

   * - endpoint
     - count
     - worst, ps
   * - scan input (SI) of a flop
     - 4,801
     - -412.3
   * - data input of a flop
     - 1,028
     - -361.4
   * - SRAM data input
     - 959
     - -147.6
   * - SRAM address, enable and write enable
     - 111
     - -57.0

Most misses are shift paths from one flop's QN to the next flop's SI, where
the two flops hang on different clock-gate subtrees whose arrivals differ by
up to 220 ps (529 to 748 ps at SS). The chains are ordered by location alone,
so nearly every step of a chain crosses from one gated branch to another.
The stitch now keeps the flops of each clock-gate subtree together and takes
them nearest first. On a placement of the earlier floorplan (density 0.6,
commit ``dece32a``) it gives 63 steps between
subtrees in all, for 52 mm of wire between flops against 27 mm, and the shift
simulation passes on it. The flow of commit ``6c86bbc`` placed the block again
with it (55.5 mm of chain wire, setup WNS -123.5 ps and TNS -22.8 ns at SS,
hold +3.2 ps at FF with ideal clocks). Global placement comes before the
stitch, so the tree was the same, and after the tree the misses at scan
inputs fell from 4,801 to 122 (worst -356.6 ps); those at flop data inputs
(1,017) and SRAM inputs (1,065) stayed. The clock
trunk from ``clk_regs`` also carries a chain of nine delay buffers that the
tree builder added, which makes the ungated registers late by about 250 ps
against the early gated ones.

``runs/layout.png`` is the database after the tree and the hold repair
alone, drawn by ``scripts/layout_png.py`` from the boxes that
``scripts/layout_boxes.tcl`` writes: standard cells as a density map, macros
and the sensor's keep-out as outlines. The logic fills the pair channels, the
strip under the tag macros and the snoop channel, where the banks' lines and
the fill line cross the block.

Not run: routing, GDS and every layout, timing and deck check of the
sign-off command on this placement.
