Trial placement at 1250 ps
==========================

Both placements ran ``make place`` (floorplan, grid, timing-driven global
placement, ``repair_design``, detailed placement) with 4 threads, on the
designed floorplan with the SDC of ``constraints/func.sdc``, at the SS corner
with 5% OCV and 40 ps of setup uncertainty, with ideal clocks and wire
parasitics estimated from placement. Hold is reported at FF and not repaired
at this stage.

The first placement was of the netlist of commit ``8eae5da``. Its 2,338
failing endpoints all started at one register bit::

    Startpoint: u_coherence.u_snoop.read_slot$_SDFFE_PN0P_
    Endpoint: u_stash.data[584]$_DFF_P_
         2    1.82   81.90   81.90 ^ .../QN (DFFHQNx1_ASAP7_75t_R)
        72   51.35   89.67  326.62 ^ place17883/Y (BUFx5_ASAP7_75t_L)
        32   22.21  111.29  437.91 ^ place17882/Y (BUFx2_ASAP7_75t_L)
                               -210.04   slack (VIOLATED)

``read_slot`` chose which of the two SNP capture registers was the snoop
head, so it selected 66 bits whose line address fans out to every CAM of the
unit (coalescing entries, bank C stages, fetch table, fill, write-back and
stash buffers). The buffer tree alone took 350 ps. The fix keeps the head in
a register of its own, loaded with the next head (commit ``dece32a``). That
commit also drops the tag word's unused descriptor copies.

.. list-table::
   :header-rows: 1

   * - placement
     - ``8eae5da``
     - ``dece32a``
   * - cells after synthesis
     - 56,173
     - 55,538
   * - setup WNS at SS, ps
     - -210.0
     - -48.7
   * - setup TNS at SS, ps
     - -195,762
     - -859.5
   * - hold WNS at FF (not repaired), ps
     - -1.4
     - -2.2
   * - utilization at floorplan
     - 0.539
     - 0.538
   * - SLVT share of cells
     - 
     - 3.0%

The floorplan of ``dece32a`` is 289.44 x 144.72 um of core in a die of
293.76 x 149.04 um, from 8,058 um2 of cells and 14,468 um2 of macros at 54%.
The west region is 51.84 um wide, the banks span x = 54.00 to 247.76 um, the
east region is 43.84 um and the strip under the tag macros is 13.92 um. The
sensor's origin is at (251.772, 44.680) um.

The worst path left is the snoop head's compare into the stash buffer's write
enable (a stash move waits while a snoop captures), at -48.7 ps, inside the
limit of -62 ps that we set for this stage. It is the first candidate for the
next RTL change if the clock tree and routing do not recover it.

The layout picture of this placement was drawn by ``scripts/layout_png.py``
from boxes that ``scripts/layout_boxes.tcl`` writes out of the database:
standard cells in blue, macros in red, blockages in orange. ``runs/layout.png``
now shows the database of run r08.

Not done at this stage: clock tree, hold repair, routing, and any sign-off
check on the layout.
