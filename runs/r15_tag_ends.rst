Tag macros at the ends of the banks
===================================

r14 routed the block with 2,881 of global-route overflow left after the
repairs, and detailed routing ended at 5,221 violations in a column at
x = 100 to 155 um. We read the demand behind it on the placed database of
commit ``a1ee832`` (the same netlist and flow as r14), with
``scripts/cut_demand.tcl``: for a vertical cut it counts the nets with pins on
both sides and names each by the registers, macros and ports that it reaches.

The five-iteration probe of that placement (``flow/probe_groute.tcl``, the
route stage's layers and adjustments, 2 threads) put 1,418 horizontal markers
at x = 100 to 160 um, 1,071 of them at y = 80 to 150 um, that is over tag 0
and in the strip under it::

   y\x   100   120   140   160   180   200
   140    24   101     0     0     1     3
   120    92   116     0     7     0     0
   100   150   238    30    44     0     0
    80    43   147    90    44     4     0
    60     0    76    59     8     0     0

At x = 123 um, over tag 0, 1,098 nets with every pin above y = 95 um cross
the cut. Tag 0's own read and write data take 257 of them, and tag 1's 85:
both banks' tag pipelines (``t_tag``, ``c_tag``, ``s2_tag``) were placed at
x = 70 to 113 um, next to the coalescing buffer, while the tag pins faced the
snoop channel at x = 140 to 170. Tag 0's word went out west over the macro
and came back to its own write pins. The requester flits (``req_flit``,
``stash.addr``, ``write_back.addr``, 290 nets) cross the same place on their
way to the REQ pins in the north-west. Over tag 0 only M6 runs east and
west, about 8 tracks to a gcell edge.

Two placements that fixed the line registers by slice were tried first and
rejected:

- A: the stash and write-back buffers' 4,090 flops, each slice over its own
  pair in the strip and the top of its channel, fixed during global
  placement. The strip, the only place where M2 and M4 run east and west
  across the banks, then overflowed (12,176).
- B: the same flops in the north-east, as the plan's floorplan drew them.
  Global placement diverged (HPWL from 0.8 to 11.7 M um, density penalty
  growing without bound) and was stopped.

Then the tag macros were moved, with the rest of the floorplan unchanged:

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS / TNS at SS, ideal clocks
     - overflow M2 / M4 / M6
     - total overflow
     - wire, um
   * - tags 30 um apart around the middle (``a1ee832``)
     - -98.2 ps / -9.2 ns
     - 230 / 684 / 967
     - 1,989
     - 1,036,193
   * - A: line flops over their pairs
     - -152.1 ps / -133.3 ns
     - 2,771 / 3,223 / 5,945
     - 12,176
     - 1,222,942
   * - C: tags at the ends, pins facing out
     - -187.9 ps / -274.6 ns
     - 0 / 0 / 0
     - 0
     - 913,191
   * - C2: tags at the ends, pins both west
     - -157.8 ps / -62.5 ns
     - 0 / 29 / 0
     - 29
     - 926,349
   * - C4: tags at the ends, pins facing the middle
     - -120.7 ps / -19.6 ns
     - 0 / 0 / 4
     - 4
     - 921,170

Each row is the flow's placement stage on the 9,017 um2 netlist of
``a1ee832``, followed by the five-iteration probe. The north pins kept their
spans in C, C2 and C4.

With the tags at the ends, the middle of the north band is ordinary rows for
its whole width, so the requester, snoop, stash and write-back logic sits
there and the east-west traffic has every layer. C had no overflow, but
bank 1's tag pins then faced the east region, 200 um from the coalescing
buffer: 1,994 coalescing-mask and 1,530 stash-buffer endpoints missed setup.
C4 keeps both tags' pins facing the middle, as before, and its misses are
789 stash-buffer and 253 coalescing-mask endpoints, against 478 stash-buffer
endpoints in the old placement. We take C4 (commit ``6d5a38f``): tag 0
MY at the west end of the banks, tag 1 R0 at the east end. The SNP, RSP-out,
link and clock pins keep the middle of the north edge, now named as the span
of the two middle pairs.

``r15_tag_ends.png`` is C4's placement with the probe's 4 markers drawn over
it (``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py``).

Not judged here: the tree, the repairs and routing of C4. Those are in the
full run that follows (r16).
