Setup and hold repair in turn
=============================

Runs on the slice-paired placement of commit ``d302be4`` (r11), 8 threads,
placement parasitics. The first two steps are the stages of that commit; the
last two are the stages added by the commit that records this run, run from
the same databases.

.. list-table::
   :header-rows: 1

   * - step
     - session
     - setup WNS / TNS at SS
     - hold WNS / TNS at FF
     - change
     - time
   * - after the tree
     - SS
     - -232.9 ps / -139.9 ns, 6,851 endpoints
     - 
     - 
     - 
   * - setup repair, worst 5% (3_2_setup)
     - SS
     - -2.2 ps / -2.2 ps
     - -77.0 ps / -29.4 ns, 2,942 endpoints (at the start of 3_3_hold)
     - 1,975 resized, 141 buffers
     - 25 min
   * - hold repair (3_3_hold)
     - FF
     - -182.3 ps / -32.8 ns, 950 endpoints (measured after, SS alone)
     - +13.6 ps
     - 2,975 hold buffers
     - 5 min
   * - setup repair, every endpoint, no buffer removed (3_4_setup)
     - SS
     - +9.8 ps / 0
     - -29.5 ps / -0.5 ns, 89 endpoints (at the start of 3_cts)
     - 262 resized, 28 buffers
     - 6 min
   * - hold repair (3_cts)
     - FF
     - -122.6 ps / -8.1 ns, 251 endpoints (measured after, SS alone)
     - +14.7 ps
     - 79 hold buffers
     - 2 min

The FF session cannot see what a hold buffer costs at SS. After the first hold
pass, 774 of the worst 775 setup paths ran through a hold buffer. After the
last one, the failing endpoints at SS are reached from ``snp_flitv`` (65),
``snp_flit`` (22), ``ing_data`` (4), ``ntf_ready`` (1) and from registers
(159, worst -75.6 ps). The worst path::

   Startpoint: snp_flitv (input port clocked by clk)
   Endpoint: u_coherence.u_snoop.head[43]$_DFF_P_
    812.0 1438.2 v input external delay   (at the mean arrival, 626.2 ps)
      6.7 1444.9 v snp_flitv (in)
    129.8 1574.7 v hold19352/Y (HB4xp67_ASAP7_75t_R)
     26.8 1601.5 v hold18036/Y (BUFx12f_ASAP7_75t_SL)
    ...
     23.1 1923.2 ^ hold16558/Y (BUFx4_ASAP7_75t_SL)
          1874.8 ^ u_coherence.u_snoop.head[43]$_DFF_P_/CLK
   -122.6   slack (VIOLATED)

Hold repair put a delay cell of 130 ps (at SS) on the port's own net, so it
delays every path from ``snp_flitv``, the long ones too. The SDC gives the SNP
inputs 812 ps of the 1250 ps before the port and a minimum input delay of 0,
both at the registers' mean arrival; a register clocked after the mean needs
hold delay at FF on its short paths only. The capture register of this path
is clocked at the mean, and the path still takes 480 ps of logic and wire
from the port, against the 438 ps that the plan gives the SNP inputs in the
snoop channel.

Open: hold delay on the short branches of the input ports' nets rather than
on the port net, and the SNP capture logic near the pins (doc/plan.rst,
Budgets).

The route stage of this commit routed the database globally, twenty
iterations, 8 threads, in 40 minutes, and was stopped in its repair step::

   M2              780972        308552           39.51%             7 /  1 / 557
   M4              916288        288108           31.44%             9 /  0 / 2258
   M6              963112        372059           38.63%             9 /  1 / 4096
   Total          5838041       1791816           30.69%            28 / 16 / 7181

7,181 against 7,104 for the database of the first repair (r11). Not run:
detailed routing.

``runs/layout.png`` is the database at the end of this run (``3_cts.odb``),
drawn by ``scripts/layout_png.py`` from the boxes that
``scripts/layout_boxes.tcl`` writes: standard cells in blue, macros in red,
the sensor's keep-out in orange.

Tried and dropped: input nets held from hold repair
---------------------------------------------------

To keep hold delay off the nets that the long input paths share, a copy of
the hold stage (not committed) set do-not-touch on the 1,110 nets of the
input ports and of their input buffers' outputs for the first hold pass, on
the same ``3_2_setup`` database. The repair then inserted 772 hold buffers
instead of 2,975 and stopped with hold at -46.8 ps at FF (``RSZ-0064``,
unable to repair all hold checks within margin), and the setup pass after it
still found 930 failing endpoints at SS. Most hold misses are on input paths
whose only point of repair is the held nets, and setup at SS is lost on
register paths too, so the run was stopped there. What remains is to clock
the input capture registers at or before the mean arrival, so that their
minimum input delay of 0 needs no delay, and to read the register-to-register
paths that hold repair slows.

With the register clock gate moved by measurement
-------------------------------------------------

Commit ``87518a7`` (the tree script's measured rounds for the register clock
gate, r09) was taken through the same four repair stages in the build folder,
8 threads, placement parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS at SS
     - hold WNS / TNS at FF
     - change
     - time
   * - after the tree (mean 635.9 ps, clk_reg +36.2 ps)
     - -249.2 ps / -137.8 ns, 6,768 endpoints
     - 
     - 
     - 
   * - 3_2_setup
     - -19.7 ps / -1.06 ns
     - -49.4 ps / -31.0 ns, 3,031 endpoints
     - 2,147 resized, 126 buffers
     - 26 min
   * - 3_3_hold
     - -241.3 ps / -65.8 ns (at the start of 3_4_setup)
     - +13.5 ps
     - 3,168 hold buffers
     - 4 min
   * - 3_4_setup
     - +10.1 ps / 0
     - -36.4 ps / -1.3 ns, 173 endpoints (at the start of 3_cts)
     - 397 resized, 26 buffers
     - 6 min
   * - 3_cts
     - -210.2 ps / -9.5 ns (measured after, SS alone)
     - +13.6 ps
     - 177 hold buffers
     - 2 min

The last hold pass again costs setup at SS, here -210.2 ps against -122.6 ps
on the tree before the gate was moved, for a similar total (-9.5 against
-8.1 ns). These are the flow's figures at the commit that records them; the
paths were not read, and this database was not routed.
