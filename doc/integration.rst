================================
trowbridge-isu integration notes
================================

The ISU is delivered as one flat hard block, ``isu``, a rectangle of about
2:1 with its long edge to the north, which faces the mesh stop. The chip
carries four identical copies, one per I/O quadrant, and they differ only in
CTRL. After reset, software writes each copy's NODE_ID (CTRL[6:0], the SrcID
of every flit it sends) and HOME_NID (CTRL[14:8], the TgtID of its requests)
over AXI4-Lite, before the first message is sent to it. CTRL resets to 0,
must not change while transactions are outstanding, and is not checked by the
block. Port behaviour, formats and registers are in the interface
specification.

The pin spans, clock tree, power, sensor and test figures below are those of
release 1.0, from its run of record r23, whose outline is 298.08 x 153.36
um. Release 1.1 keeps the shape, edges and pin sides, except that DAT in
keeps to the part of the north-west span west of tag 0 (0 to 92.88 um on the
1.1 outline), so that the hold chains of its inputs stay off tag 0's pin
edge. Its outline was derived
again at 54% from the frozen 1.1 netlist (die 332.64 x 170.64 um, core
328.32 x 166.32 um, r38), and its other layout figures will come from its
run of record.

Pins
====

Signal pins are on M5 on the north and south edges and on M4 on the east and
west edges. Each interface has its own span of an edge, measured from the
block's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - ports
   * - north
     - M5
     - 0 to 106.76
     - ``datin_*``, ``req_*``, ``rspin_*``
   * - north
     - M5
     - 106.76 to 203.64
     - ``snp_*``, ``rspout_*``, ``link_*``, ``clk``
   * - north
     - M5
     - 203.64 to 298.08
     - ``datout_*``
   * - south
     - M5
     - 0 to 58.32
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
   * - south
     - M5
     - 252.08 to 298.08
     - ``ntf_*``, ``axi_*``, ``reg_clken``
   * - west
     - M4
     - whole edge
     - ``ing_*``
   * - east
     - M4
     - whole edge
     - ``clk_sensor``, ``pmc_*``

The middle north span lies over the two middle data macro pairs, where the SNP
capture flops and the RSP-out register sit. The south spans are the parts of
the edge on either side of the data macros, which stand flush with the south
edge.

Within its span, each pin is placed after a global placement of the logic
without pins, next to the logic it connects to, at least two tracks from its
neighbour and at least 2 um from a corner. The order along an edge is
therefore not fixed by name or bit, and it can change from one run to the
next. The chip's routes to the block must be planned from the pin places in
the LEF abstract of the run of record.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port
     - 1250 ps, and 10 ns in scan shift
     - core clock and scan shift clock
   * - ``clk_reg``
     - made inside from ``clk`` and ``reg_clken``
     - 2500 ps
     - AXI4-Lite port and registers
   * - ``clk_sensor``
     - port
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the sensor macro only

The block has one clock tree, that of ``clk``. ``clk_reg`` is made inside the
block by gating ``clk`` with ``reg_clken`` in the register clock gate, and
there is no port for it. ``reg_clken`` must be high in every other ``clk``
cycle, so that ``clk_reg`` rises at every second rising edge of ``clk`` and is
high for half a ``clk`` period (edges 1, 2 and 5 of ``clk``). It must keep
alternating during reset, or the register domain stays in reset. The
AXI4-Lite master must run on a clock of the same phase, which is best made by
gating the chip's ``clk`` with the same enable. The AXI4-Lite budgets of
1000 ps count from ``clk_reg``.

``clk_sensor`` drives no flop of the block. It should run whenever
temperature codes are wanted, including during reset.

``rst_n`` is active low. It is asserted asynchronously and released through
a synchronizer in each of ``clk`` and ``clk_reg``, so it needs no synchronizer
outside. ``test_mode`` bypasses these synchronizers, so that scan shift never
resets the chains. It is high in shift, with ``rst_n`` held high, and must be
low in functional mode, as must ``scan_en``.

A reset of the ISU loses every line it holds and every transaction in
flight. The following must therefore be reset with ``rst_n``:

- the mesh stop's link to the ISU, with its credits
- the home's state for this requester, which is its outstanding transactions
  and every directory entry that names the ISU as owner
- the ingress source, the notification sink and the AXI4-Lite master, which
  see their handshakes drop at once

Clock tree and port timing
==========================

Port budgets count from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` pin, and the hand-off SDC states them that
way. The chip's tree must therefore balance the block's ``clk`` pin with the
block's insertion delay from its Liberty model, so that the block's
registers, not its pin, are balanced with the chip's registers at the other
end of each port path. A tree balanced to the pin alone leaves the block's
registers late by the whole insertion delay, which no budget covers.

The Liberty models of the run of record (r23) give this clock tree path
from the ``clk`` pin to the registers (ps).

.. list-table::
   :header-rows: 1

   * - corner
     - min_clock_tree_path, rise / fall
     - max_clock_tree_path, rise / fall
     - midpoint of the rise values
   * - SS, 0.63 V, 100 C
     - 329.1 / 365.0
     - 492.2 / 532.6
     - 410.6
   * - FF, 0.77 V, 0 C
     - 203.1 / 211.4
     - 323.9 / 345.5
     - 263.5

The registers on port paths are held within 62.5 ps of their mean arrival at
every corner. In r23 the block measured 52.4 ps at SS, 42.5 ps at TT and
37.6 ps at FF. The chip's own skew at the block's ``clk`` pin adds to this.
The budgets assume a BUFx2_ASAP7_75t_R driving each input and 10 fF on each
output.

Home and mesh stop
==================

The home and the mesh stop must keep the rules listed under Home rules and
under Link activation and credits in the interface specification. A home
built for release 1.0 can break release 1.1 in three ways:

- It may snoop a line between the CompDBIDResp of the line's WriteBackFull
  and the second CopyBackWrData beat, or send that CompDBIDResp while a snoop
  of the line waits for the ISU's answer. Release 1.0 answered such a snoop
  from its write-back or stash buffer. Release 1.1 reads the copy-back data
  from its bank only after the CompDBIDResp and relies on the home to keep
  the two apart.
- It may not take all the requests that release 1.1 sends. The ISU has up to
  40 ReadUnique and 40 WriteBackFull outstanding and handles no RetryAck, so
  the home must take every request it receives, and the only flow control on
  REQ is the link credit. Release 1.0 had at most 8 ReadUnique, 2 write-backs
  and 6 stashes outstanding.
- It may decode the TxnID of release 1.0, which carried the kind in bits 7:4
  and the entry in bits 3:0. Release 1.1 carries the kind in bits 7:6 (00
  fetch, 01 write-back, 10 stash) and the table index, 0 to 39, in bits 5:0.

A home that holds one line's response behind another's can deadlock the
ISU, because a fill's CompAck can wait for the copy-back of its evicting way,
whose data needs the CompDBIDResp of another line. The ISU never sends the
WriteBackFull of a victim before the CompAck of that line's fetch, but a
stash's WriteBackFull and the CompAck of the same line's fetch leave in
either order, and the home must take both.

The mesh stop must let the ISU hold at least one RSP-out credit and two
DAT-out credits, because a snoop starts only with the credits for either
answer in hand. With fewer, snoops stop for good and the SNP credits with
them. It must grant no more than 15 credits on each of REQ, RSP out and DAT
out.

System software must also post the notification itself when the hypervisor
moves NDST of a descriptor whose ON is set. The ISU sent that notification to
the old core and sends no other while ON stays set, so without this step a
vector can be stranded behind ON (a case found by the protocol model).

Home round trips
================

The stash rate depends on how fast the home answers. A round trip is counted
in ``clk`` cycles at the ISU's ports, from the cycle in which the request
flit is valid to the cycle in which the first CompData beat or the
CompDBIDResp is valid. The testbench's home has two settings:

- short, 4 cycles to the first CompData beat and 3 to CompDBIDResp, at which
  release 1.0 was specified
- long, 60 cycles for both, which stands for a large mesh and carries the
  target that release 1.1 adds

Neither is a measurement of a real mesh. In every window below the mesh stop
grants 8 credits on each of REQ, RSP out and DAT out and returns each credit
in the cycle after the flit that spent it, and the home sends a CompData as
soon as it is due and it holds two DAT-in credits. The ISU grants 8 DAT-in
credits, two for each of its 4 fill buffer lines. At 500 stashes a kilocycle
REQ, DAT in and DAT out each carry a flit in every cycle, so a mesh stop
with a longer credit loop must grant enough credits to cover it.

.. list-table:: Workload figures (a kilocycle)
   :header-rows: 1

   * - figure
     - round trips
     - traffic
     - target
     - release 1.0 (r23)
     - release 1.1
   * - ``accepted_per_kcycle``
     - short
     - hits
     - 1000
     - 1000
     - 1000.0
   * - ``merges_per_kcycle``
     - short
     - hits
     - 1000
     - 1000
     - 1000.0
   * - ``stashes_per_kcycle``
     - short
     - stashes alone
     - 500
     - 500
     - 500.0
   * - ``stashes_mixed_per_kcycle``
     - short
     - mixed
     - none
     - 96
     - 95.0
   * - ``stashes_long_trip_per_kcycle``
     - long
     - stashes alone
     - 500
     - 95
     - 500.0
   * - ``stashes_mixed_long_trip_per_kcycle``
     - long
     - mixed
     - none
     - not measured
     - 91.0

The release 1.1 column is the workload run (``+test=workload``, seed 1) on
the frozen 1.1 RTL, the files in ``rtl/`` of commit ``60b8432``. Each figure
is printed as ``FIGURE <name> <value>``. The traffic of each window is as
follows.

- Hits. Six lines are held, three in each bank, and the bench offers a
  message in every cycle, alternating between the banks. The home is not
  involved, so the round trips do not matter. The window is about 1000
  cycles between two reads of MERGES.
- Stashes alone. The bench offers a message in every cycle, each for a new
  line with ON and SN clear, alternating between the banks, and
  ``ntf_ready`` stays high. Every fill then owes a stash, and DAT out carries
  only stash data. The window is 1000 cycles after a warm-up of 150 (short)
  or 300 (long) cycles, and the bench fails it if DAT out carries anything
  else or the messages run out. Before the long window the bench takes back
  every held line with snoops, so that no stash line evicts one.
- Mixed. The window is 2000 cycles. In each cycle the bench draws one of 20
  equal cases. In 10 it offers a message for one of 48 lines that start with
  ON set, six to each of four sets in each bank, so that misses evict and
  write back. In 3 it offers a message for a new line with ON and SN clear in
  a random set and bank, which owes a stash. In 2 it offers a message for one
  of the stash lines sent earlier in the run, and in 5 it offers nothing.
  Every vector is random. In every 40th cycle a guest takes one line,
  alternately one of the 48 and a stash line, and reads it, consumes its
  vectors, clears ON, sets or clears SN, or moves it to another core. Each
  guest reaches the ISU as a snoop. The home has up to two snoops in flight,
  and ``ntf_ready`` is high in 90% of the cycles at random.

The mixed figures count the stashes that this traffic asks for and that
finish inside the window. New lines alone ask for about 150 a kilocycle, so
the figures do not measure a limit of the block, and they change with the
seed. A
stash counts when its second CopyBackWrData beat leaves with resp UD_PD.

Release 1.0 held 500 stashes a kilocycle only at the short round trips. At
60 cycles it was limited by its six stash buffer entries, each held for about
a round trip. In release 1.1 a line waits in its bank for its copy-back, and
the tables hold only pointers, so 40 entries of each cover the 60-cycle
round trips.

Beyond 60 cycles the 40-entry fetch and copy-back tables set the rate. In the
long window the home saw on average 37.0 ReadUnique without their CompAck
and 35.5 WriteBackFull without their second data beat, which at one of each
every two cycles is 74 and 71 cycles a transaction. A fetch therefore spends
about 14 cycles beyond its round trip, and a copy-back about 11, besides the
cycles between its entry's allocation and its request. One stash every two
cycles needs each entry back within 80 cycles, so the rate can hold up to
round trips of at most about 66 cycles for ReadUnique and 69 for
WriteBackFull. At a longer ReadUnique round trip of T cycles the fetch table
allows at most about 40,000 / (T + 14) stashes a kilocycle. These limits
follow from Little's law and have not been measured.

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

Power
=====

The block's supply pins are its M9 straps of VDD and VSS. They run north and
south, alternate between the nets, with each net on a pitch of 8.64 um, and
are 1.92 um wide over the data macros (x 58.32 to 252.08 um) and 1.6 um
elsewhere. The LEF's obstruction on M9 covers them as well.

The static drop was judged with the block fed from a model of the chip's
bumps, and not over its pins. VDD and VSS pads of 16 um stand on a 50 um
pitch for each rail, staggered so that the VSS array is offset from the VDD
array by half a pitch in both directions. Each pad is a set of source points,
2 um apart, on every M9 strap of its net under it.

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres (um from the south-west corner)
     - pads
     - source points
   * - VDD
     - (25 + 50i, 25 + 50j)
     - 18
     - 264
   * - VSS
     - (50 + 50i, 50 + 50j)
     - 15
     - 210

The chip's bumps over the block must be at least this dense and as near the
sensor, or the analysis must be run again with the real bump map.

The drop of r23 is taken at the workload's power at TT, 109.8 mW. The
analysis adds 3 mW for each fakeram_256x64, 4 mW for each fakeram7_64x256 and
0.3 mW for the sensor to each instance's own Liberty power, so a data macro
draws 5.29 mW, a tag macro 6.37 mW and the sensor 0.60 mW, 98.0 mW in the
macros against 56.3 mW at the specification's figures. The drops below are
therefore an overestimate, and the SRAMs' Liberty power, which is
typical-only, makes them an estimate as well.

In the chip, the drop of the chip's grid up to the bumps adds to the block's
own. The limits hold for the sum, and the block leaves the chip's grid the
rest (r23).

.. list-table::
   :header-rows: 1

   * - where
     - limit
     - block's own drop
     - left for the chip's grid
   * - VDD, worst point
     - 3%
     - 0.91%
     - 2.09%
   * - VSS, worst point
     - 3%
     - 1.46%
     - 1.54%
   * - VDD, sensor supply pin
     - 2%
     - 0.37%
     - 1.63%
   * - VSS, sensor supply pin
     - 2%
     - 0.33%
     - 1.67%

The chip's drop at the bumps reaches every point of the block, so the smaller
share of each rail binds: 1.63% on VDD and 1.54% on VSS.

Sensor
======

The thermal sensor ``thermal_sensor`` (12 x 10 um, instance ``u_sensor``) is
fixed inside the block for hotspot coverage. Its east side is 30 um from the
block's east edge, less the 0.012 um that puts its M5 signal pins on track,
and its centre is at one third of the block's height. It has a 3 um halo free
of cells, and a placement blockage and a routing blockage on M1 to M4 over the
sensor and halo. The blockages are rounded out to the middle of a row.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - sensor, orientation R0
     - 256.092 to 268.092
     - 46.120 to 56.120
   * - halo
     - 253.092 to 271.092
     - 43.120 to 59.120
   * - placement blockage, routing blockage on M1 to M4
     - 253.092 to 271.092
     - 43.065 to 59.265

The halo ends 1.01 um east of bank 1's macros. The coordinates are in the
block's own frame and move with the block, so a copy placed mirrored or
rotated carries the sensor with it.

The sensor draws on the block's VDD and VSS through its own M6 pins and needs
no separate supply. The core's M5 and M6 straps stay off the sensor and its
halo, which leaves those layers to the routes to its pins. Instead the sensor
has its own M7 straps, 0.544 um wide on a 2.4 um pitch for each net, over the
sensor and halo, tied down to its pins and up to the M8 mesh. The nearest
modelled pads are the VSS pad at (250, 50) and the VDD pads at (275, 25) and
(275, 75). The chip needs no keep-out of its own over the sensor, because the
abstract obstructs every metal over the whole outline.

The code and alarm reach the power controller on ``pmc_*``, registered on
``clk``. A power controller on another clock must synchronize them.

Test
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
shifted at 100 MHz on ``clk`` with ``scan_en`` and ``test_mode`` high. In
r23 (release 1.0) they held 822 or 823 flops each. Every stage inverts (the
scan flop has only a QN output), so a bit reaches ``scan_out[i]`` inverted
when the chain's length is odd. The chain description gives each flop's
position and parity. In shift every clock gate is on and the reset
synchronizers are bypassed, so ``rst_n`` must be held high. The sensor is a
black box and is not covered by scan.

The hand-off has no timing model of shift. The chip times the scan ports with
the shift constraints (``constraints/shift.sdc``), 4000 ps of input and output
delay against the mean arrival of ``clk``, with the block's netlist and SPEF.

Hand-off
========

``make views`` writes the hand-off from the final database into
``build/isu/views``, and ``make signoff`` runs it first. The Liberty models at
SS and FF are each written in a session of their own, from a copy of the
functional SDC without ``set_driving_cell``, because the timing model would
otherwise count the input drivers into every arc. That copy also leaves out
``clk_reg`` and adds ``constraints/views.sdc`` (see below). The hand-off SDC
is the functional SDC with the drivers. The views are the routed GDS with
fill, the LEF abstract, the two Liberty models, the netlist without fill, tap
and decap cells, the SPEF, the SDC, the scan chain description and the sensor
views (LEF, Liberty at SS, TT and FF, Verilog model and the package it
reads).

Note these properties of the views:

- The AXI4-Lite ports have arcs to ``clk`` in the Liberty models. Their
  budgets are set on ``clk_reg``, which is generated inside the block, and
  ``write_timing_model`` gives no arc to such a clock, so the models are
  written with ``clk`` running through the register clock gate instead. The
  arcs do not carry the two-cycle relation of ``clk_reg``. A chip that times
  the block on its models must therefore time these ports against ``clk``
  with a multicycle setup of 2 and hold of 1, as ``constraints/views.sdc``
  does, and ``make views-check`` holds the arcs and that relation to the
  block's own timing of the same ports. Timed flat, with the hand-off SDC and
  the block's netlist and SPEF, the ports need no exception, because
  ``clk_reg`` gives them the relation itself.
- Every ``scan_in`` bit has setup and hold arcs to ``clk``. A chain that
  starts at a register flop on ``clk_reg`` (chain 0 in r23) gets them through
  the register clock gate, like the AXI4-Lite ports. In r23's models, which
  were written with ``clk_reg``, ``scan_in[0]`` had no arc.
- ``scan_en`` and ``test_mode`` have no arcs, since the functional SDC holds
  both at 0.
- Output bits that are always zero (reserved bits of ``ntf_data``, unused
  opcode, DBID, DataID and resp bits of the flits) and input bits that are
  never read (TgtID, SrcID and resp of RSP in and DAT in, the low DataID bit
  and BE of CompData) have no arcs. The interface specification gives these
  fields under Messages and notifications and under CHI flits.
- ``rst_n`` has a setup arc to ``clk`` but no hold arc, and the SDC bounds it
  by a maximum delay, not an input delay.
- The Liberty models carry ``VDD`` and ``VSS`` as pg_pin groups (primary
  power and primary ground) with a voltage_map at the corner's nominal
  voltage, and every signal pin names them as related_power_pin and
  related_ground_pin. ``write_timing_model`` writes them as plain pins, and
  ``scripts/liberty_supply.py`` rewrites each model with the block's own
  supply nets.
- The LEF obstructs M1 to M9 and the threshold voltage layers over the whole
  outline, and the supply pins are on M9.

The SRAM views of the kit are typical-only, so their timing carries a 10%
derate in the SDC. Every timing figure of the hand-off that runs through an
SRAM arc is an estimate, and so is the power, which rests on the SRAMs'
Liberty power. The static drop adds the locked macro power to that Liberty
power, so it is an overestimate (see Power). The block's margins are thin
(setup +7.0 ps at SS, hold +7.8 ps at FF in r23), so the chip should time the
block flat before relying on its Liberty models.

The tables that follow were read from r23's views, which were written before
the AXI4-Lite arcs, the ``scan_in[0]`` arcs and the pg_pin groups were added,
so they still show those ports without arcs and the supply pins as plain
pins.

.. include:: handoff_views.rst
