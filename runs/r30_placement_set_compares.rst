r30 and r31: placements with stage C's set compares made at the row read
========================================================================

``make place`` at 12 threads on commit ``50119a5`` (r30, 26 minutes) and on
commit ``1392329`` (r31, 25 minutes), each in a build folder of its own
beside the tree stages of the ``fecf355`` pass.

.. list-table::
   :header-rows: 1

   * - figure
     - r29
     - r30
     - r31
   * - cells after synthesis
     - 98,141
     - 100,936
     - 100,866
   * - setup WNS at SS, ps
     - -327.4
     - -234.8
     - -227.6
   * - setup TNS at SS, ps
     - -765,449
     - -509,775
     - -310,487
   * - hold WNS at FF, ps
     - -0.4
     - +1.9
     - +2.7
   * - overflowed tiles (placer's estimate)
     - 1359 (0.80%)
     - 886 (0.52%)
     - 865 (0.51%)
   * - SLVT share, %
     - 5.2
     - 4.8
     - 4.9

r30 takes 93 ps off the worst path. Its cells rise by 2,800, mostly the
second state-row read in each bank and the fetch entries' vector compares.
The synthesized count is over the 100,000 that the locked limits give as the
planned figure; the size check allows 1.5 times that.

In r30 every worst group starts at the snoop register's address
(``u_coherence.u_snoop.head``, -235 ps into the way state flops and the
coalescing masks). The register drives every CAM of the unit (19 fF, 195 ps
clock to output), and its 31-bit compare with stage C's line decided whether
a snoop starting in that cycle cancels C. Commit ``1392329`` cancels C for
any line of the snoop's set instead, a 6-bit compare; the cancelled entry
tries again.

In r31 the worst path starts at the tag macro (``u_bank1.u_tag.u_ram``,
240 ps clock to output): the 30-bit tag compare was mapped by ABC as a chain
of six AND5 gates (370 ps), ahead of stage C's hit, the wait or retry, and
the coalescing entry's return to ready and its age (-228 ps). ABC maps for
the period and sees neither the macro's clock to output nor the placed
wires, so it recovered area on this path. Next are the fetch entries'
addresses through the parking CAM into the coalescing masks (-187 ps) and
the copy-back room (-126 ps).

The tree stages of the ``fecf355`` pass (r28's netlist) showed the other
cost of late enables: after the tree, the worst endpoint was the enable of
a clock gate of the coalescing masks (-205 ps), whose clock edge the tree
makes early at the gate.

Fixes in commit ``6207060``: the masks' clock gates are enabled by the
entry's own CAM hit or its being the next free entry, and the take decision
goes into the data as a clear and a set; ABC maps for 1000 ps. The next
placement is r32.
