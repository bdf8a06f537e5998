Whole sign-off run with hold repair that keeps setup margin
===========================================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` on commit ``50bc7ec``,
every stage after synthesis run anew (the hold repair lives in
``flow/setup.tcl``, which every stage reads). Against r18 (``399561a``):

- registers that the tree builder left on a branch net move to a leaf
  (``05cfbb0``; 11 registers);
- hold repair keeps 20 ps of setup (``-setup_margin 20``), scales the delay
  cells' late delays by 2.3 instead of 2.0, and moves each new hold buffer
  onto the centre of its loads, then repairs once more (``50bc7ec``);
- slew and load repaired at FF too, in the hold stage on global routes.

Stage times (s): floorplan 19, grid 83, placement 673, tree 226, setup 716,
hold 116, setup 102, hold 72, global route 285, hold on global routes 109,
detailed route 1,909 (26.4 minutes), fill and extraction 117, GDS 51, views
103; the sign-off run about 32 minutes on 10 threads. The tree stage read the
ungated registers 16.8 ps after the mean, so no delay buffer was trimmed.

Global route: 0 overflow, 929,214 um; setup at SS on the global routes after
repair +20.1 ps. Hold at FF on global routes -12.9 ps / -104.8 ps before the
hold stage there, +10.3 ps after it (176 new hold buffers, moved onto their
loads). Detailed route: 29,459, 5,465, 4,162, 211, 24, 7, 7, 0 violations
after passes 0 to 7.

Sign-off verdict: ``SIGNOFF OPEN isu (not signed off)``, 25 passed; open:
slack, clocks, electrical; everything that fails is on the pending list.

.. list-table::
   :header-rows: 1

   * - item
     - r18
     - r19
   * - setup, func, SS / TT / FF
     - -72.9 ps (-0.69 ns, 45 endpoints) / +130.3 / +197.2
     - -36.3 ps (-0.43 ns, 40 endpoints) / +108.0 / +165.0
   * - hold, func, SS / TT / FF
     - +8.0 / +2.7 / -3.2 ps
     - +35.5 / +21.4 / +4.2 ps
   * - hold, shift, SS / TT / FF
     - +6.7 / +2.3 / -3.2 ps
     - +28.9 / +7.8 / -0.1 ps (1 endpoint, ``axi_araddr[2]``)
   * - setup, shift, SS
     - +723.4 ps
     - +723.2 ps
   * - removal, shift, SS / TT / FF
     - +133.2 / +84.9 / +60.1 ps
     - +86.3 / +59.7 / +48.0 ps
   * - port register skew at SS / TT / FF
     - 65.7 ps (3 over) / met / met
     - 62.1 / 46.4 / 38.1 ps, met
   * - clock slew at TT
     - 152.8 ps on 6 pins
     - 60.8 ps on 1 pin (``u_stash.data[1563]``)
   * - pins over the slew limit, SS / TT / FF
     - 29 / 20 / 72
     - 30 / 30 / 99, all on scan enable pins
   * - routing rules, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static drop VDD / VSS; at the sensor
     - 0.91% / 1.46%; 0.37% / 0.33%
     - 0.91% / 1.46%; 0.37% / 0.33%
   * - power at TT
     - 109.7 mW
     - 109.7 mW
   * - wire, vias
     - 802,878 um, 841,839
     - 796,001 um, 836,982
   * - cells (placed), SLVT
     - 64,751, 5.66%
     - 64,827, 5.47%

Project checks on the final database all pass: utilization 53.7% at the
floorplan, sensor position, halo and blockage, pin sides and layers, macro
orientation and channels, taps, top layer M7, 16 scan chains of 822/823
flops, SLVT 5.47%, the sensor's drop, the scan shift simulation and the
four-state reset simulation.

Worst setup paths at SS: ``u_bank1.s2_set[2]`` to ``u_coalesce.state[6]``
(-36.3 ps), ``state[15]``, ``state[12]``, ``state[1]`` and an age-matrix
bit, each behind one hold buffer, hold18316, on a net that these endpoints
share. The scan enable pins over the slew limit: ``u_coherence.req_flit[21]``
and ``rspin_dbid[4]`` lead, 336 ps at SS and 352 ps at FF.

Hold ECO on the routed block of r18
-----------------------------------

``flow/eco.tcl`` of ``50bc7ec`` was run by hand on r18's ``5_final.odb``
(FF alone, 6 threads, not part of the sign-off chain). Hold at FF on the
extracted parasitics read -3.2 ps; the round inserted 207 hold buffers (274
new cells), and routed 7,949 nets again, 7,401 of them nets of cells beside
the new ones. The first detailed route went 20,936, 1,584 and 31,687
violations and then stopped with DRT-1231 at
``u_coherence.u_fetch.line_data_upper[394]$_DFF_P_/SI``; the retry, with that
net's wire removed, stayed at 1,584 violations through every pass (short,
spacing and end-of-line rules, mostly on M2 and M3, 196 of them against a
supply net) and wrote a database with them. Hold then read +6.5 ps at FF.
A round that leaves router violations can't serve, so the stage stays out of
the sign-off chain; why the second route made no progress is not read.

The routed picture is ``runs/r19_routed.png`` (``scripts/gds_png.py``).
