Clock tree: gated branches and SRAM taps
========================================

Two trial trees were built by ``flow/cts.tcl`` on the density-0.5 placement
of run r06 (no scan yet, 4 threads) and read before timing repair, with
placement parasitics at SS and FF.

Trial 1 used the script of commit ``1c8ab82``: clock gates of the smallest
size (ICGx1), tree built with ``-no_insertion_delay``, each gate then moved
up its branch toward the mean arrival of the ungated registers, and each
SRAM clock pin hung on the tree net whose arrival came closest to 20 ps
ahead of the registers that feed the SRAM's inputs. Before repair the worst
setup path ended at an SRAM::

   Startpoint: u_coherence.u_fetch.line_lower[2]$_SDFFCE_PN1P_
   Endpoint: u_bank0.u_data4.u_ram
     28  161.4  180.0   89.0  194.0 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
               193.5   58.1 1479.9 ^ u_bank0.u_data4.u_ram/clk (fakeram_256x64)
                            -342.6   slack (VIOLATED)

Two faults showed in it:

- The gates moved up their branches ended on the root net, which then drove
  28 pins and 161 fF across the die, with a slew of 180 ps at SS. The whole
  tree was slowed by it.
- The SRAM taps were chosen for a target arrival computed from the
  registers in each SRAM's fan-in. Where that search found no register the
  target fell to -20 ps, and the earliest net, the root, won. Two SRAMs of
  bank 0 were clocked 430 ps ahead of their registers, and 950 SRAM data
  inputs failed setup (WNS -342.6 ps, TNS -167 ns before repair).

Trial 2 sized every clock gate up to ICGx4, dropped the moves up the
branches, and took the SRAM target from the mean arrival of all registers.
The gates' own delay fell from up to 185 ps to about 50 ps. The spread that
remained comes from the tree builder hanging every gate on the tree like a
register:

.. list-table::
   :header-rows: 1

   * - registers at SS
     - count
     - mean arrival, ps
     - range, ps
   * - ungated
     - 1,729
     - 439
     - 396 to 523
   * - behind a gate
     - 11,439
     - about 640
     - 524 to 811

Six registers in seven sit behind a gate, so the port registers lay 100 to
370 ps from the mean arrival, where sign-off allows 5% of the period. The
next tree is built with insertion delay on (the tree builder then counts
each gate's subtree when it places the gate) and ``-balance_levels``.

Not run on these trials: timing repair after the tree, routing. They were
stopped once the tree had been read.

The tree of the flow
--------------------

With insertion delay on, the gated and ungated registers came together
(529 to 748 ps at SS, mean 598 ps), but the tree builder balanced
``clk_reg`` on its own and put a chain of about 50 delay buffers
(``delaybuf_*``) ahead of the register clock gate, so the 106 registers on
``clk_reg`` arrived at 1,190 ps. The clock tree script now moves that gate to
the tap that brings its registers to the mean arrival and removes the chain.
The SRAM taps are weighed by distance at three ps an um: at one ps an um two
SRAMs took taps 100 um away, and the unbuffered wire added 170 ps at FF and a
hold miss of 221 ps at their data inputs.

Timing repair after the tree found 5,100 failing endpoints (WNS -262 ps,
TNS -144.6 ns at SS). With ``-verbose`` each repair step took about four
seconds. Repairing the worst tenth took 660 steps in 20 minutes and brought
WNS to -99.8 ps and TNS to -115.7 ns before hold repair; every endpoint did
not finish a pass in 40 minutes. The stage now repairs the worst twentieth,
and the global-route stage repairs hold only. Among the worst endpoints are the enables of the inferred clock
gates, whose clock arrives one subtree ahead of the registers that compute
the enable.
