r34: placement with ABC mapping for 860 ps
==========================================

``make place`` at 12 threads on commit ``60b8432``, in 31 minutes, beside
the global-route stages of r33. The only change from r32 is ABC's target of
860 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r32
     - r34
   * - cells after synthesis
     - 102,218
     - 102,218
   * - SLVT cells after synthesis
     - 12,191
     - 13,247
   * - setup WNS at SS, ps
     - -133.1
     - -110.9
   * - setup TNS at SS, ps
     - -213,091
     - -147,076
   * - hold WNS at FF, ps
     - +2.7
     - +0.9
   * - overflowed tiles (placer's estimate)
     - 1355 (0.80%)
     - 1196 (0.70%)
   * - SLVT share after placement, %
     - 4.6
     - 5.2

At 860 ps ABC keeps the same structure and cell count and only moves about
1,000 cells to the SLVT flavour, so the tag compare is still a chain of
AND5 gates. Setup improves by 22 ps. The target is kept, as it gives no
worse result at no area.

The worst group starts at stage C's registers, which a clock gate enabled
by ``t_valid`` drives (``_180425_``), and ends in the way state flops
(-111 ps, 755 endpoints) and the coalescing masks (-91 ps). It is stage C's
whole decision in one cycle: the 30-bit tag compare behind the tag macro's
240 ps, the hit, the victim choice and the rooms, and the take's decode into
256 way states or its move of a coalescing entry. The period's 5% (-62 ps)
is not reached. What is left is to shorten stage C itself, for example by
keeping the tag compare out of ABC's area recovery or by registering the
coalescing buffer's updates from C a cycle later; neither was tried.
