r35: trial placement with per-way tag copies in stage C
======================================================

``make place`` at 12 threads on commit ``269e1c0`` of the branch
``trial/tag-match``, in its own build folder, in 26 minutes, beside the tree
and global-route stages of r36. The trial is not on the main line and is not
in the RTL that r36 freezes (see below).

The change, from r34's worst paths: stage C compares each way's tag with a
copy of C's tag of its own (``isu_tag_match``, 4 x 39 flops a bank), and
synthesis maps the compare's gates first and alone with ABC at 100 ps, for
the least delay. In r34 the compare started at one ``c_tag`` register
buffered to every way and the bank's other users (355 ps at the first XOR),
and ABC left it a chain of AND5 gates (about 290 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - r34 (``60b8432``)
     - r35 (``269e1c0``)
   * - cells after synthesis
     - 102,218
     - 102,012
   * - flops after synthesis
     - 17,982
     - 18,294
   * - setup WNS at SS, ps
     - -110.9
     - -113.8
   * - setup TNS at SS, ps
     - -147,076
     - -103,250
   * - hold WNS at FF, ps
     - +0.9
     - +2.4
   * - overflowed tiles (placer's estimate)
     - 1196 (0.70%)
     - 670 (0.39%)
   * - SLVT share after placement, %
     - 5.2
     - 5.4
   * - standard-cell area, um2
     - 15,843
     - 15,925

Stage C's groups leave the list of violating endpoints: stage C to the way
states goes from -110.9 to better than -62.6 ps (the worst left there starts
at the snoop head), and C to the coalescing masks, the fetch table and the
stash table no longer appear. The worst group is now the ingress head's
CAM into the coalescing masks, -113.8 ps at 1,536 endpoints (-48.1 ps in
r34, at another placement): ``u_ingress.head_addr`` compared with the 40
fetch entries' lines, which ABC maps as a chain of OR5 gates, then the
parking and take decision and the mask data. Next come the response TxnID
into the copy-back table (-47.5 ps) and the snoop head into the way states
(-62.6 ps).

So the trial moves TNS by 30% and WNS not at all at placement. It was not
taken into the RTL: r36, the first full pass on ``60b8432``, reached +10.1
ps after the tree's repairs, and the freeze follows that pass. The trial
stays on its branch for the closure issue, with the ingress head's CAM as
the next path to shorten.
