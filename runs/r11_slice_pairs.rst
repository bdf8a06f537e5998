Slices of both banks in one pair
================================

r10 found the horizontal overflow over the macro columns in the middle of the
row, where bank 0's slices met bank 1's and every bit of the read, victim and
fill lines crossed the macro band on M6. Commit ``d302be4`` changes only the
assignment of data macros to places: pair ``p`` (of four, back to back, as
before) now holds slice ``2p`` in its lower row and ``2p + 1`` in its upper
row, with bank 0's macro MY on the west and bank 1's R0 on the east of its
channel. Widths, heights, channels, tags and the sensor are unchanged.

Both placements below are of the same netlist (RTL of ``dece32a``, scan
swap), placed by the flow with 8 threads, and routed globally by
``flow/probe_groute.tcl``: the route stage's layers and adjustments, five
congestion iterations, 4 threads. The probe of the old placement is of the
database of r09 (commit ``9339ad3``).

.. list-table::
   :header-rows: 1

   * - placement
     - setup WNS / TNS at SS, ideal clocks
     - overflow M2 / M4 / M6
     - total overflow
     - wire demand, gcell edges
     - placer's weighted congestion
   * - banks in halves (r09)
     - -123.5 ps / -22.8 ns
     - 1,345 / 5,057 / 6,902
     - 13,599
     - 1,732,250
     - 1.1252
   * - slices paired (``d302be4``)
     - -98.2 ps / -9.2 ns
     - 249 / 553 / 1,016
     - 1,923
     - 1,544,328
     - 1.1177

The old placement's database after the tree and repair gave 18,979 in the same
five-iteration probe, and 78,408 after the twenty iterations of the route
stage (r10): more iterations spread the demand (2.24 M against 1.80 M) and
raised the overflow.

The project's floorplan check (``scripts/check_floorplan.tcl``) now holds
bank 0's data macros to MY and bank 1's to R0; it passes on the new placement,
all sixteen items.

The paired floorplan departs from the plan's bank halves; the plan
(doc/plan.rst, Floorplan) gives the reason.

Global route after the tree
---------------------------

The slice-paired placement was taken through the tree and repair of commit
``d302be4`` (setup at SS, hold at FF) and routed globally by its route stage,
twenty iterations, 8 threads, in 43 minutes::

   [INFO GRT-0096] Final congestion report:
   M2              780972        306933           39.30%             8 /  0 / 566
   M3             1067887        428570           40.13%             1 /  6 / 62
   M4              916288        288237           31.46%             9 /  0 / 1957
   M5             1130596        307891           27.23%             1 /  6 / 106
   M6              963112        372410           38.67%             8 /  0 / 4299
   M7              979186         87713            8.96%             1 /  4 / 114
   Total          5838041       1791754           30.69%            28 / 16 / 7104
   [WARNING GRT-0115] Global routing finished with congestion.

That is 7,104 against 78,408 for the banks in halves (r10), still too much to
start detailed routing, and the stage was stopped in its repair step. The
3,734 markers (6,822 horizontal, 237 vertical), in 20 um cells::

   y\x   100   120   140   160   180   200
   140   142   682     0    24     0     0
   120   200   894     0    38     0     0
   100   195   313   146   135     1     1
    80   186   453   265   215     1     0
    60     0   321   447    77     0     0
    40    17   208   480    47     0     0
    20    28   196   493    49     0     0
     0     7   190   570    38     0     0

``runs/r11_congestion.png`` shows where: one column about x = 137 to 152 um,
the east edge of tag 0, whose pins face the snoop channel, and below it the
west half of pair 1's bank 1 macro (slices 2 and 3), over the full height of
the block.

Counting the nets named in the horizontal markers of the report, as in r10:

.. list-table::
   :header-rows: 1

   * - region
     - overflow
     - nets named most
   * - data rows, x = 135 to 156 um
     - 2,815
     - repair nets 10,047; ``bank_line`` 3,759; synthesized nets 1,831; clock
       nets 673; ``u_write_back.victim_line`` 394; ``u_bank0.tag_rdata`` 138;
       ``u_snoop.macro_line`` 132
   * - tag 0 and the strip, x = 100 to 140 um
     - 2,800
     - repair nets 10,142; synthesized nets 1,777; ``u_bank0.tag_rdata`` 746;
       clock nets 576; ``u_coherence.datin_data`` 207

``bank_line`` still leads in the data rows: the snoop multiplexer
(``macro_line = bank_line[head_bank]``) is one 512-bit multiplexer whose
output goes to the snoop unit in the snoop channel, so its cells sit near
the middle and draw every pair's read lines there, over the middle macros.
Over tag 0, its own read data crosses to the logic that compares it. Neither
was changed in this session: a multiplexer slice in each pair's channel (with
the bank choice sent there), and tag 0's compare logic, are the next things
to try, judged by the same probe.
