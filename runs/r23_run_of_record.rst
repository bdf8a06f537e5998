Run of record: a clean rebuild at 12 threads
============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``a9c0a5d`` with an empty ``build/``, in one go from synthesis to the
project checks, every stage and the sign-off run at the pinned count of 12
threads. Nothing was resumed, edited or rerun by hand. It took 1 h 38 min
(09:57 to 11:36), of which 1 h 05 min to the GDS and 26 min in
``signoff run``. ``make signoff`` exited with status 0.

Changes since r22: the floorplan takes the frozen outline as numbers, the
thread count is part of every stage's settings, the two ECO stages run in
rounds (``flow/eco_rounds.sh``), the hand-off netlist leaves out fill, taps
and decaps, and ``make signoff`` runs the scan enable and test mode check.

The rebuild gave r22's block again. The floorplan, every stage report, the
router's violations after each pass, the ECO rounds, the sign-off figures
and ``runs/signoff.csv`` are the same as r22's, and the routed picture is
byte for byte the same. r22 had run placement and the tree at 8 threads and
the rest at 14, so on this block the results did not depend on the count.

Stage figures (flow, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - ``1_floorplan``
     - core 293.76 x 149.04 um, die 298.08 x 153.36 um, utilization 53.7%
   * - ``3_cts``
     - hold at FF +15.0 on placement parasitics
   * - ``4_1_groute``
     - setup at SS +20.4
   * - ``4_2_hold``
     - hold at FF +12.9
   * - ``4_3_setup``
     - setup at SS +40.1
   * - ``4_route``
     - 29,654, 5,328, 4,332, 197, 9, 5, 5, 0 violations after passes 0 to
       7, 17.1 minutes
   * - ``6_eco``, round 1
     - hold at FF -17.9 before, +5.0 after; 3 hold buffers, 133 nets routed
       again; 430, 23, 18, 0 violations; no endpoint within the 5 ps margin
       after extraction, so no second round
   * - ``6_1_vt``, round 1
     - setup at SS +7.0: no path within 5 ps, no cell swapped, so no hold
       phase and no second round

The ECO rounds as ``reports/6_eco_rounds.rpt`` and
``reports/6_1_vt_rounds.rpt`` give them::

    round 1: -17.9 ps hold at FF before, 5.0 ps after; 3 new or changed cells, 133 nets routed again;
      0 endpoints within the margin after extraction
    rounds run: 1; output from 6_eco_r1
    round 1: 7.0 ps setup at SS; no path within the margin or no cell left to swap

The rounds beyond the first were tried before the run on saved databases.
On r22's ``6_eco_r1`` a second hold round changed nothing and stopped. On
r21's routed block (setup -27.1 ps at SS) the first flavour round swapped 52
cells, reverted none, reached +9.0 ps, and the second found nothing within
the margin and stopped.

Slack at every corner (ps; sign-off, extracted; TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - func setup
     - +7.0 (``u_coalesce.line[120]`` to ``u_stash.data[237]``)
     - +132.4
     - +180.0
   * - func hold
     - +42.7
     - +22.4
     - +7.8 (``u_coherence.datin_data[16]`` to
       ``u_coherence.u_fetch.line_data_lower[272]``)
   * - shift setup
     - +726.1
     - +878.2
     - +968.4
   * - shift hold
     - +42.7
     - +22.4
     - +7.8
   * - shift removal
     - +136.1
     - +96.8
     - +74.8

.. list-table::
   :header-rows: 1

   * - item
     - r23
   * - port register skew, ``clk``, SS / TT / FF
     - 52.4 / 42.5 / 37.6 ps (limit 62.5); ``clk_reg`` 34.3 / 24.9 / 19.2 ps
       (limit 125)
   * - clock latency (mean arrival at the registers), SS / TT / FF
     - 513.9 / 374.6 / 297.9 ps
   * - clock slew at TT
     - 53.0 ps (limit 60), ``u_bank1.r_entry[2]``
   * - slew
     - 0 pins over; worst ``place9477/A`` 289 ps at SS (limit 320)
   * - static drop
     - VDD 0.91% (6.4 mV at ``u_bank1.u_data4``), VSS 1.46% (10.2 mV at
       ``u_bank0.u_data2``); at the sensor 0.37% and 0.33%
   * - power at TT
     - 109.8 mW, 98.0 mW of it in the macros
   * - routing, DRC, LVS
     - 0 router violations, 0 sign-off rule markers, 0 deck markers on 96 of
       480 windows (78,292 markers in the 16 rules that stock blocks break
       too, not judged), LVS clean, no wire missing from the GDS
   * - cells, area, wire
     - 66,102 placed cells, 10,598 um2; SLVT 6.31%; 807,661 um of wire,
       854,048 vias
   * - die area goal
     - 45,713.5 um2 (at most 45,714)

The drop counts more macro power than the specification's figures. The
ir check takes each instance's Liberty power and adds the locked
``power.macro_mw`` to it. In ``ir/VDD.tcl`` each fakeram_256x64 draws
5.29 mW (2.29 mW from its Liberty and 3.0 mW added), each fakeram7_64x256
6.37 mW (2.37 + 4.0) and the sensor 0.60 mW (0.30 + 0.3), against the
specification's 3, 4 and 0.3 mW. The macros then draw 98.0 mW in place of
56.3 mW, so the drop is an overestimate. The limits file is locked, so the
figures could not be run as the specification states them.

Scan enable and test mode (``make check-scan-ports``): with both ports free
and the shift budget on every input, every endpoint that they reach is timed
from them and met. ``scan_en`` reaches 13,216 endpoints, setup +4981.1 ps at
SS and +5385.9 ps at FF, hold +276.7 ps at SS and +117.1 ps at FF.
``test_mode`` reaches 1,010, setup +1213.6 / +1508.6 ps, hold +206.6 /
+99.6 ps. ``make check-scan-ports-fails`` failed as it must, with scan_en
setup -916.6 ps.

Verdict: ``SIGNOFF PASS isu: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. lock is not applicable in the
clone because the locked copies it compares with are not beside it. In the
project's own checkout ``signoff lock`` passes. The project checks all pass:
floorplan and scan chains, SLVT share, sensor drop, scan enable and test
mode, the scan shift simulation and the four-state reset simulation.

Not run here: the bench cases P4 and P5, which were added after this commit
and change no file of the flow. They are in the release run below.

Release 1.0
-----------

``signoff run signoff/isu.toml --release -j 12`` in the project checkout on
commit ``28649fb``, on this run's build (the same ``build/isu``), ended::

    PASS  record       21 of 21 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its bench held the cases P4 and P5, and lock and record passed. From
``a9c0a5d`` to the release tag ``v1.0`` no file of the flow, the constraints,
the Makefile or the sign-off configuration changed. The commits in between
changed documents, records, the testbench and the script that writes the
hand-off tables.

The pictures are ``runs/r23_routed.png`` (``scripts/gds_png.py``) and
``runs/r23_units.png`` (``make units-picture``).
