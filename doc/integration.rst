================================
trowbridge-isu integration notes
================================

The ISU is delivered as one flat hard block, ``isu``. The chip carries four
identical copies, one per I/O quadrant, and each is told its own node ID and
its home's through CTRL after reset. The CHI pins are on the north edge,
which faces the mesh stop. Ingress is on the west edge, notification,
AXI4-Lite and ``reg_clken`` on the south-east, ``clk_sensor`` and the
power-controller outputs on the east, and reset and test on the south-west.
Port behaviour, formats and registers are in the interface specification.

Reset
=====

``rst_n`` is asserted asynchronously and released through synchronizers
inside the block, so it needs no synchronizer outside. A reset of the ISU
loses every line it holds and every transaction in flight. The following must
therefore be reset with ``rst_n``:

- the mesh stop's link to the ISU, with its credits
- the home's state for this requester, which is its outstanding transactions
  and every directory entry that names the ISU as owner
- the ingress source, the notification sink and the AXI4-Lite master, which
  see their handshakes drop at once

Software writes CTRL before the first message is sent to the ISU.

Home rules
==========

The ISU relies on these rules of the home:

- The home snoops a line that the ISU fetched only after it has received
  CompAck for it.
- It neither writes to memory nor stashes CopyBackWrData that carries resp I.
- It sends the two CompData beats of a line as consecutive DAT-in flits.
- It never sends RetryAck. Every request of the ISU is taken without retry.
- It snoops the ISU only with types that allow a data response, and never
  with SnpMakeInvalid, stash or DVM snoops, because the ISU answers every
  snoop alike by giving up the line.
- It maps StashNID, which carries the core number from NDST, to that core's
  cache.
- It accepts SnpRespData for a line whose WriteBackFull it has already
  answered with CompDBIDResp, followed by that write-back's CopyBackWrData
  with resp I.
- It serves each line on its own. A fill's CompAck can wait for a
  write-back entry whose copy-back needs CompDBIDResp for another line, so a
  home that holds one line's response behind another's can deadlock.

System software must also post the notification itself when the hypervisor
moves NDST of a descriptor whose ON is set. The ISU sent that notification to
the old core and sends no other while ON stays set, so without this step a
vector can be stranded behind ON (a case found by the protocol model).

Notification port
=================

``ntf_ready`` must not stay low for more than 64 consecutive ``clk`` cycles.
A snoop for a line whose stash notification has not been accepted holds its
response until it has, and the SNP channel's two credits are held with it.
Within the bound, such a snoop is answered in at most about 135 cycles (5 of
its own, up to 65 for a notification already offered and 65 for its own), and
the snoop behind it can wait as long again. Snoops that owe no notification
are slowed only when they queue behind one that does. A longer low
``ntf_ready`` delays the home's snoops of this ISU for as long, and with them
the transactions of other requesters that wait on those snoops.

Home round trips
================

The stash rate of one every two cycles holds for these round trips, counted
in ``clk`` cycles at the ISU's ports from the cycle in which the request flit
is valid. It falls with longer round trips (design review, finding P3).

.. list-table::
   :header-rows: 1

   * - request
     - answer
     - cycles
   * - ReadUnique
     - first CompData beat
     - 4
   * - WriteBackFull
     - CompDBIDResp
     - 3

The mesh stop must also grant enough REQ, RSP-out and DAT-out credits to
cover its own credit loop, so that each channel can carry one flit a cycle.

Clocks
======

``clk`` is the 800 MHz core clock and also the 100 MHz scan shift clock. The
block has one clock tree.

``clk_reg`` is made inside the block by gating ``clk`` with ``reg_clken`` in
the register clock gate, and there is no port for it. ``reg_clken`` must be
high in every other ``clk`` cycle, so that ``clk_reg`` rises at every second
rising edge of ``clk`` and is high for half a ``clk`` period (edges 1, 2 and
5 of ``clk``). It must keep alternating during reset. The AXI4-Lite master
must run on a clock of the same phase, which is best made by gating the
chip's ``clk`` with the same enable.

``clk_sensor`` is 25 MHz, asynchronous to ``clk``, and goes only to the
sensor macro. It should run whenever temperature codes are wanted, including
during reset.

Sensor and power
================

The sensor draws on the block's VDD and VSS through its own M6 pins, fed by
their own straps from the nearest pad, and needs no separate supply. Its
accuracy needs at most 2% static drop at those pins, which the block meets
from the modelled pads with 0.3 mW for the sensor. The code and alarm reach
the power controller on ``pmc_*``, registered on ``clk``. A power controller
on another clock must synchronize them.

The IR analysis feeds the block from a model of the chip's bumps. VDD and VSS
pads of 16 um are placed on a 50 um pitch for each rail, staggered so that the
VSS array is offset from the VDD array by half a pitch in both directions.
Each pad is a set of source points on the M9 straps under it, and the block's
supply pins are on M9. The chip's bumps over the block must be at least this
dense, or the analysis must be run again with the real bump map. The 3% limit
per rail is the block's own drop from the pads, and the chip's drop up to the
bumps adds to it.

Port timing
===========

Port budgets count from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` pin, and the hand-off SDC states them that
way. The chip's timing must use the block's clock insertion delay from its
Liberty model. The budgets assume a BUFx2_ASAP7_75t_R driving each input and
10 fF on each output.

Test
====

The block has 16 scan chains of 822 or 823 flops, from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz on ``clk`` with ``scan_en`` and
``test_mode`` high. Every stage inverts (the scan flop has only a QN output),
so a bit reaches ``scan_out[i]`` inverted when the chain's length is odd; the
chain description gives each flop's position and parity. In shift every clock gate is on and the reset
synchronizers are bypassed, so ``rst_n`` must be held high. In functional mode
``scan_en`` and ``test_mode`` must be low. The sensor is a black box and is
not covered by scan.

Hand-off
========

The hand-off is built from a checkout by ``make views`` into
``build/isu/views``, and holds the following views. The Liberty models are
written one corner a session, from the functional SDC without its port
drivers, and the hand-off SDC is the functional one with the drivers.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with fill
   * - LEF abstract
     - outline, pins, obstructions on M1 to M7, supply pins on M9
   * - Liberty
     - timing model of the block, one for each sign-off corner (SS at 0.63 V
       and 100 C, and FF)
   * - netlist
     - final Verilog netlist, scan included
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of the functional mode; ``constraints/shift.sdc`` gives
       the shift mode
   * - scan chain description
     - each chain's ports, length and flop order
   * - sensor views
     - LEF, Liberty (SS, TT and FF) and Verilog model of ``thermal_sensor``

The SRAM views of the kit are typical-only, so their timing carries a 10%
derate, and every timing figure of the hand-off that rests on them is an
estimate.
