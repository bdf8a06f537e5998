r32: placement with ABC mapping for 1000 ps
===========================================

``make place`` at 12 threads on commit ``6207060``, in 27 minutes, beside
the global-route stage of the ``fecf355`` pass. Two changes from r31: ABC
maps for 1000 ps in place of the 1250 ps period, and the coalescing masks'
clock gates are enabled by the entry's own CAM hit or its being the next
free entry, with the take decision in the data.

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r32
   * - cells after synthesis
     - 100,866
     - 102,218
   * - setup WNS at SS, ps
     - -227.6
     - -133.1
   * - setup TNS at SS, ps
     - -310,487
     - -213,091
   * - hold WNS at FF, ps
     - +2.7
     - +2.7
   * - overflowed tiles (placer's estimate)
     - 865 (0.51%)
     - 1355 (0.80%)
   * - SLVT share, %
     - 4.9
     - 4.6
   * - utilization at floorplan
     - 0.550
     - 0.552

The tighter mapping target takes 95 ps off the worst path for 1,350 more
cells. The worst path still starts at the tag macro of bank 1 and ends in
the way state flops (-133 ps, 748 endpoints):

::

   239.8  u_bank1.u_tag.u_ram/rd_out[156]   fakeram7_64x256
   299.5  XOR2x2
   589.4  AND5x1, AND5x1, AND4x1, AND5x1, AND5x1   tag compare
   906.9  hit, miss and victim choice
  1301.8  take decode into state_q[143]      required 1168.7

ABC still recovers area on the tag compare, because it sees the macro output
as arriving at time 0 and no wire delay. Commit ``60b8432`` sets the target
to 860 ps, the period less the macro's clock to output and about 150 ps of
placed wiring. Next after it are the fetch table's addresses through the
parking CAM into the coalescing masks (-123 ps) and stage C into the
copy-back table's allocation registers (-132 ps). The next placement is
r34.
