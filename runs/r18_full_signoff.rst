Whole sign-off run with routing patches kept and hold repaired on global routes
===============================================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` from a clean build folder
on commit ``399561a``: synthesis of ``33d6fe2`` (registers keep their RTL
names and encodings), the route stage writing its database before extraction
(``038f7c8``), and the flow changes of ``399561a``. Stage times (s): synthesis
35, floorplan 14, grid 67, placement 521, tree 197, setup repair 498, hold
repair 84, setup repair 72, hold repair 53, global route 256, hold on global
routes 67, detailed route 1,563 (21.6 minutes), fill and extraction 137, GDS
77, views 146; the sign-off run about 45 minutes on 14 threads.

What changed against r16, and why:

.. list-table::
   :header-rows: 1

   * - change
     - from
   * - the route stage writes its database before ``extract_parasitics``,
       which drops the router's minimum-area patches
     - 'signoff help layout' (routing); r16 read 36,259 rule markers
       (21,083 M2 minimum area) on a route with 0 router violations
   * - hold repaired once more at FF on the global routes (``4_2_hold``)
     - r16: +15.0 ps at FF after the tree on placement parasitics, -45.6 ps
       at sign-off; the worst capture clock arrived 308 ps after the port on
       placement parasitics, 357 ps on global routes, 372 ps extracted
   * - the flow times the release of ``rst_n`` as shift does (minimum
       arrival 0 from the mean, no hold exception)
     - r16: removal -85.6 ps at SS at ``u_reset_sync_port``, untimed in the
       flow
   * - the ungated subtree's delay chain trimmed to within 20 ps of the mean
     - r16: that subtree 69 ps after the mean on placement parasitics; on
       this netlist it stood at 17.5 ps and nothing was trimmed
   * - port buffers on the scan inputs after stitching
     - r16: ``scan_in[5]`` and ``scan_in[8]`` without one
   * - repair on global routes with 20% slew margin and 20 ps setup margin
     - r16: 241 slew misses at SS, and setup fell 52 ps from global routes to
       extraction

Global route: 0 overflow, 939,987 um. Setup at SS on the global routes after
repair +17.5 ps. Hold at FF on the global routes -13.8 ps / -41.0 ps before
the new stage, +15.0 ps after it (216 buffers). Detailed route: 29,641,
5,591, 4,296, 165, 12, 6, 0 violations after passes 0 to 6. The stream step
gave no "short-edged segment" warning (20 in r16).

Sign-off verdict: ``SIGNOFF FAIL isu (not signed off)``, 21 passed; failed:
rtl, routing, drc, lvs, each only because its pending row named nothing that
still fails (the rows are removed in the same commit as this record); open:
slack, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - item
     - r16
     - r18
   * - rtl
     - 36 outputs and 6,978 register next states differ
     - 543 of 543 outputs and 13,230 of 13,230 registers proved equal
   * - sign-off rule check (routing)
     - 36,259 markers
     - 0
   * - DRC deck (96 of 480 windows)
     - 22,245 markers
     - 0 (77,465 markers in 16 rules that stock blocks break too, not judged)
   * - LVS
     - 20 wires missing from the GDS
     - clean; 0 wires missing
   * - setup, func, SS / TT / FF
     - -52.1 ps (-1.49 ns, 94 endpoints) / met / met
     - -72.9 ps (-0.69 ns, 45 endpoints) / +130.3 / +197.2 ps
   * - hold, SS / TT / FF (func and shift)
     - -16.8 / -34.8 / -45.6 ps
     - +8.0 / +2.7 / -3.2 ps (3 endpoints, -7.3 ps in all)
   * - removal, shift, SS / TT / FF
     - -85.6 / -62.5 / -50.7 ps
     - +133.2 / +84.9 / +60.1 ps
   * - setup, shift, SS
     - met
     - +723.4 ps
   * - port register skew at SS
     - 89.6 ps, 73 registers over
     - 65.7 ps, 3 registers over (met at TT and FF)
   * - clock slew at TT
     - 178.8 ps on 3 pins
     - 152.8 ps on 6 pins
   * - pins over the slew limit, SS / TT / FF
     - 241 / 181 / 305
     - 29 / 20 / 72
   * - scan inputs without a port buffer
     - 2
     - 0
   * - static drop VDD / VSS; at the sensor
     - 0.91% / 1.46%; 0.37% / 0.33%
     - 0.91% / 1.46%; 0.37% / 0.33%
   * - power at TT
     - 109.5 mW
     - 109.7 mW
   * - wire, vias
     - 836,547 um
     - 802,878 um, 841,839 vias
   * - cells (placed, no fill or taps), SLVT
     - 64,428, 6.21%
     - 64,751, 5.66%

Project checks on the final database all pass: utilization 53.7% at the
floorplan, sensor position, halo and blockage, pin sides and layers, macro
orientation and channels, taps, top layer M7, 16 scan chains of 822/823 flops,
SLVT 5.66%, the sensor's drop, the scan shift simulation and the four-state
reset simulation.

Worst paths
-----------

Setup at SS, from the sign-off report::

   -72.9  line_fetch[7] (ungated, clock 564.6 ps) to snoop_mask[190] (gated, 534.8 ps)
          hold18066 HB4xp67  0.87 fF  109.6 ps
          hold18068 HB4xp67 11.82 fF  231.2 ps, slew 210 ps, 44 um from its load
   -60.9  snoop head[43] to u_stash.data[1729], behind hold18044 and hold18045
   -59.8, -51.2, -44.4, -38.6   the same two hold buffers, other stash.data bits

All 44 failing endpoints that a probe listed (``find_timing_paths`` at SS on
the extracted database) lie behind one or two HB4xp67. Of the 13 hold buffers
on those paths, 11 were inserted by the new stage ``4_2_hold`` (absent from
``4_1_groute.odb``) and 2 by the tree stage. Most sit within 2 um of their
loads but on a net shared by many endpoints, so one hold buffer delays the
long paths of all of them; hold18068 and hold18141 stand 44 and 25 um from
their loads and drive that wire. The two hold buffers of the worst path add
340.8 ps to a path that has about 268 ps of slack without them. Hold repair judged setup with late delays
scaled by 2.0 from FF; HB4xp67 on a light load took 48 ps at FF and 104 ps at
SS here (2.17), and far more when it drives a wire.

Hold at FF: ``datin_data[47]`` to ``u_fetch.line_data_upper[303]``, -3.2 ps,
3 endpoints.

Clock slew at TT: ``u_regs.counter[3][14]`` hangs on
``clknet_4_10_0_clk_regs`` beside the 28 leaf buffers that net drives; the
tree builder left it on the branch net. Commit ``05cfbb0`` (after this run)
moves such registers to a leaf.

Pins over the slew limit at FF: the scan enable pins of ``u_bank1.valid_q``
(341 ps); slew is repaired on SS parasitics alone in the flow, and this net
is worse at FF.

Next
----

- Hold repair with a setup margin of 20 ps, the delay cells' late delays
  scaled by 2.3, and new hold buffers moved onto their loads.
- Slew repair at FF too, in the hold stage on global routes.
- The hold ECO on the routed block: on this database its first try stopped
  with DRT-1231 at ``u_bank1.t_tag[18]$_DFF_P_/SE``, a pin of an unchanged
  cell beside new ones (the trap that 'signoff help closing' names); the
  round now routes the nets of neighbouring cells again too.

The routed picture is ``runs/r18_routed.png`` (``scripts/gds_png.py`` on
``build/isu/final.gds``).
