r37: setup repair at placement, and the REQ flit register kept whole
===================================================================

``make synth`` and then ``make groute`` at the pinned 12 threads in a build
folder of their own, on the frozen RTL (``rtl/`` of ``60b8432``) with two
flow changes, which commit ``8b817b1`` holds:

- synthesis keeps every bit of the REQ flit register ``u_coherence.req_flit``
  as a flop of its own (below);
- the placement stage runs ``repair_timing -setup -setup_margin 10
  -repair_tns 5`` after ``repair_design``, with ideal clocks and both corners
  loaded, then legalizes again.

The signoff run of r36 ran beside it, and a probe of the repair on r34's
placed database came first (below).

Probe on r34's placement
------------------------

The placed database of r34 (the one r36 continued from) was read with SS
alone, and the same ``repair_timing`` call ran on it: setup at SS went from
-110.9 ps and TNS -147,076 ps to +3.5 ps and TNS 0 in 35 seconds, with 151
threshold voltage swaps, 28 upsizes and 14 buffers. The paths that missed at
placement were within reach of sizing alone; no RTL change was needed for
them.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - r34 (RTL and flow of ``60b8432``)
     - r37
   * - standard cells after synthesis
     - 102,218
     - 102,507
   * - flops
     - 17,982
     - 17,986
   * - SLVT cells after synthesis
     - 13,247 (13.0%)
     - 13,133 (12.8%)
   * - synthesis time
     - not recorded
     - 96 s

The REQ flit register: both opcodes that REQ carries (ReadUnique 0x07 and
WriteBackFull 0x1B) end in binary 11, so bits 1 and 0 are loaded with the
same constant. Yosys's ``wreduce`` folded the two bits into one flop, and
after the bits became single flops ``opt_merge`` would have done the same.
The routed r36 netlist therefore held one flop, ``u_coherence.req_flit[1]``,
whose output drove both ports, and sign-off's proof against the RTL (rtl)
reported ``req_flit[0]`` as differing and 70 registers undecided. Bits 4 and
3, loaded with the same non-constant value, were merged too and were not
reported; why only bit 0 was is not known. ``flow/synth.tcl`` now writes out
the steps of ``synth``, leaves that register out of ``wreduce`` and sets
keep on its bit flops before ``opt_merge``; 82 of its 83 bits are flops (bit
5, loaded with 0 only, is a constant, as before). The four extra flops
changed ABC's input, hence the 289 extra cells.

``signoff run`` with ``--only rtl`` on a copy of the configuration that
names r37's synthesized netlist and placed database (not committed) passed
the rtl check, 7 of 7 items, in 881 s: every output proved, with 6 of 56,663
compare points (``u_stash.free_count_q``) resting on its random cycles. On
r36's routed netlist the same check failed with 70 registers undecided.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - r34
     - r37 before the repair
     - r37 after the repair
   * - setup WNS at SS, ps
     - -110.9
     - -93.3
     - +12.9
   * - setup TNS at SS, ps
     - -147,076
     - -134,893
     - 0
   * - failing endpoints at SS
     - not recorded
     - 2,965
     - 0
   * - hold WNS at FF, ps
     - +0.9
     - not reported
     - -2.1 (ideal clocks; hold is repaired after the tree)
   * - standard-cell area, um2 (taps included)
     - 15,843
     - not reported
     - 15,903
   * - SLVT share after placement, %
     - 5.2
     - not reported
     - 5.3
   * - stage time
     - 31 min
     -
     - 30 min

The repair resized 507 cells (445 threshold voltage swaps, 62 upsizes),
inserted 30 buffers and swapped pins on 4 cells, and took less than a
minute. Its worst endpoints at the start were stage C's way state flops
(``u_bank0.state_q[219]``), as in r34. The worst placed path after it is the
SNP input ``snp_flitv`` into the snoop head (+12.9 ps). Placed setup at SS is
thus within 5% of the period (62 ps) on the frozen RTL.

After the tree
--------------

The tree stage took 377 s. Setup repair after the tree (SS alone) started at
-86.2 ps WNS and -30.2 ns endpoint TNS (r36: -210.8 ps and -348.3 ns), the
worst endpoints being clock gates' enables (``_180925_/ENA``). Within about
20 minutes it reached -11.96 ps, and for the next 50 minutes (iterations 500
to 1,140) WNS stayed there while endpoint TNS crept from -1.8 to -1.3 ns.
The stage was stopped after 70 minutes as not converging (r36's took 32
minutes to +10.1 ps); it wrote no database, and the pass was not continued.

Its stuck endpoint, read on the tree's database with SS alone and no repair
(-18.5 ps there), is ``u_coalesce.mask[1297]``: from the fetch table's
address ``u_coherence.u_fetch.fetch_addr[1000]`` through the compare of the
ingress head against the fetch entries (an OR chain of four OR4 and OR5
gates), the head's decision and a buffer chain of about 160 ps to the
coalescing masks, 1,140 ps of data path. The launching register sits behind
clock gate ``_180956_`` and arrives at 531 ps, the capturing one behind
``_181001_`` at 463 ps: 68 ps of skew against the path. That is the path
that r35 moved to, and the tree's balance of two gated branches decides it;
sizing alone, which the placement repair has already spent, does not. Useful
skew on those two gates (the capturing gate later, or the launching gate's
delay buffers fewer) is the next thing to try, in the closure work.

Tree buffers onto their loads
-----------------------------

r36's sign-off run failed electrical and clocks on one net of the fill
buffer's gated clock (runs/r36). A probe on r36's tree database
(``3_cts.odb``, SS alone) moved each tree buffer of three or more loads
whose nearest load lay over 25 um away onto the centre of its loads,
together with the tree builder's dummy loads beside it, then routed
globally with the flow's layers and adjustments and no repair. 55 buffers
moved. Against the same global route without the moves, the clock pins over
the 320 ps slew limit went from 15 (worst 460.9 ps, the leaves of
``clknet_3_0_0__096727_``) to none. ``report_clock_skew`` read 444.7 ps
against 455.3 ps, a figure that mixes gated and ungated branches and says
little on its own.

``flow/cts.tcl`` now makes that move right after the tree is built, ahead
of the stage's own balancing steps. The tree stage ran again on r37's
placement with it (379 s): 94 buffers moved, the ungated registers ended
-6.0 ps from the mean after one delay buffer was bypassed, the SRAM clocks
between -65.8 and +8.8 ps of the mean, and ``clk_reg`` 22.2 ps from it, all
much as before the change. A global route of that database with no repair
left no clock pin over the slew limit. The
setup repair after it was not run again, since it stalls on the path above.
Port skew and clock slew at TT after routing are not known until a full
pass runs.
