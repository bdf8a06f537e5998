Slices of both banks in one pair
================================

r10 found the horizontal overflow over the macro columns in the middle of the
row, where bank 0's slices met bank 1's and every bit of the read, victim and
fill lines crossed the macro band on M6. Commit ``d302be4`` changes only the
assignment of data macros to places: pair ``p`` (of four, back to back, as
before) now holds slice ``2p`` in its lower row and ``2p + 1`` in its upper
row, with bank 0's macro MY on the west and bank 1's R0 on the east of its
channel. Widths, heights, channels, tags and the sensor are unchanged.

Both placements below are of the same netlist (RTL of ``dece32a``, scan
swap), placed by the flow with 8 threads, and routed globally by
``flow/probe_groute.tcl``: the route stage's layers and adjustments, five
congestion iterations, 4 threads. The probe of the old placement is of the
database of r09 (commit ``9339ad3``).

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS / TNS at SS, ideal clocks
     - overflow M2 / M4 / M6
     - total overflow
     - wire demand, gcell edges
     - placer's weighted congestion
   * - banks in halves (r09)
     - -123.5 ps / -22.8 ns
     - 1,345 / 5,057 / 6,902
     - 13,599
     - 1,732,250
     - 1.1252
   * - slices paired (``d302be4``)
     - -98.2 ps / -9.2 ns
     - 249 / 553 / 1,016
     - 1,923
     - 1,544,328
     - 1.1177

The old placement's database after the tree and repair gave 18,979 in the same
five-iteration probe, and 78,408 after the twenty iterations of the route
stage (r10): more iterations spread the demand (2.24 M against 1.80 M) and
raised the overflow.

The project's floorplan check (``scripts/check_floorplan.tcl``) now holds
bank 0's data macros to MY and bank 1's to R0; it passes on the new placement,
all sixteen items.

The paired floorplan departs from the plan's bank halves; the plan
(doc/plan.rst, Floorplan) gives the reason.
