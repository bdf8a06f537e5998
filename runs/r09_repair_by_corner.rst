Repair after the tree, one corner a session
===========================================

Runs on the placement of commit ``6c86bbc`` (RTL of ``dece32a``, scan
chains by clock-gate subtree), 8 threads. The tree and both repairs are the
flow of commit ``9339ad3``; the SRAM clock trials before it used
intermediate copies of the tree script, which are described here and not
committed.

Hold misses that sign-off would not see
---------------------------------------

After the tree of r08, the worst hold misses at FF were 1,017 flop data
inputs at down to -361.8 ps, all captured on ``clk_reg``. The path report
shows the cause: with SS and FF loaded in one session, the timer gave the
capture clock the SS delays of the tree above the register clock gate at FF
as well (83.0 ps at the clock port and 57.7 ps for the first buffer, against
27.7 and 24.0 ps on the launch side of the same path)::

   Startpoint: u_regs.counter[0][34]$_SDFF_PN0_ (clocked by clk)
   Endpoint: u_regs.rdata_q[2]$_SDFF_PP0_ (clocked by clk_reg)
   Corner: ff
     27.7   27.7 ^ clk (in)                      launch
     83.0   83.0 ^ clk (in)                      capture
   ...
   -361.8   slack (VIOLATED)

Sign-off times one corner at a time and would not see these misses, while
the flow would have spent buffers on them and could miss real ones on paths
launched from ``clk_reg``. Hold is now repaired in a session that loads FF
alone (``flow/cts_repair.tcl``), setup in one that loads SS alone
(``flow/cts_setup.tcl``), and the global-route stage no longer repairs hold.

SRAM clocks
-----------

In r08 each SRAM clock pin hung straight on a leaf of the register tree. At
FF, ``u_bank0.u_data0.u_ram`` was clocked 155 ps after the flops that write
it, and 955 write-data inputs missed hold by up to 148 ps. Each SRAM clock pin
now has its own buffer beside the pin, fed from a tap of the register tree
chosen by arrival. The aim is 60 ps ahead of the registers' mean at SS: that
covers the SRAM's 50 ps hold time and gives its read path the time back.

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM clock arrival against the registers' mean at SS, ps
   * - BUFx4, its delay taken as 25 ps, no measured round
     - -105 to +104
   * - BUFx8, three measured rounds at 3 ps an um of distance
     - -145 to +64
   * - BUFx8, four measured rounds at 0.5 ps an um, best tap kept (committed)
     - -103 to -27; 14 of 18 between -72 and -27

The BUFx4 driving the 25 fF clock pin took 63 to 77 ps at SS, not 25. The
taps near each SRAM lie on few levels of the tree, so the arrival moves in
steps of about 40 ps; two SRAMs of bank 0 (``u_data0``, ``u_data1``) stay at
-103 ps.

Repair
------

.. list-table::
   :header-rows: 1

   * - step (commit ``9339ad3``)
     - setup WNS / TNS at SS
     - hold WNS / TNS at FF
     - cells changed
     - time
   * - after the tree, mean register arrival 599.3 ps
     - -291.5 ps / -147.6 ns, 5,641 endpoints
     - -117.5 ps / -45.0 ns, 3,100 endpoints
     -
     -
   * - setup repair, SS alone, worst 5% of endpoints, 10 ps margin
     - -6.5 ps / -46.5 ps
     - 
     - 2,113 resized, 151 buffers, 16 clones, 31 pin swaps
     - 24 min
   * - hold repair, FF alone, 15 ps margin
     - 
     - +14.8 ps / 0
     - 2,969 hold buffers (+1.2% area)
     - 4 min

Figures from placement parasitics (``build/isu/reports/3_2_setup.rpt`` and
``3_cts.rpt``). The worst setup path left is from ``rst_n`` to
``axi_arready``: in the flow's SDC ``test_mode`` is free, so the reset bypass
is a path from an input to an output; in the functional mode of sign-off
``test_mode`` is 0 and that path does not exist.

A setup repair with both corners loaded had taken about four seconds a step
(r08); with SS alone it took about one. The repair of the worst 5% also fixed
most of the rest, since the worst paths share their logic with them.

Not measured here: setup at SS after the hold buffers (the hold session has
no SS corner; r12 measures it on the slice-paired tree, where it was
-182.3 ps). The global route of this database is r10; it was not routed in
detail and no sign-off run was made on it.

Register clock gate
-------------------

At SS the 106 registers on ``clk_reg`` arrive at about 812 ps, 213 ps after
the mean of all registers (599.3 ps), and the gate's output at 697.9 ps. The
tree script moves the gate to the tap whose arrival lies nearest the mean less
the gate's subtree (157.1 ps), but counts each um of distance as 3 ps, as it
first did for the SRAMs, so a near tap with a late arrival won. The SRAMs'
measured rounds are not yet applied to the gate; the figure stands in the
pending list.

Later commit: measured rounds for the gate. On the slice-paired placement of
r11 (mean register arrival 635.9 ps at SS) the first tap left the clk_reg
registers 238.8 ps after the mean. The tree script now measures their mean
and moves the gate for the difference, as for the SRAMs; the rounds went to
+36.2 ps, then alternated between that tap and one at -48.4 ps, and the
+36.2 ps tap was kept. That tree's SRAM clocks arrive 87 ps ahead of the
mean to 27 ps after it. Only the tree stage was run with this change (in a
scratch folder, 8 threads); the repairs and global routes of r11 and r12 ran
on the tree before it.
