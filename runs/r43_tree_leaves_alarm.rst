r43: leaf buffers of the tree, the alarm bound, the sizing phase on global routes
=================================================================================

r43 is a probe: the release 1.1 RTL of ``60b8432`` with the flow of commit
``22bdc2a``, from synthesis to the first setup repair on global routes, at
8 threads (``make gds BUILD=...``), on a machine whose earlier build cache
was gone. It was stopped in that repair. Probe e3 ran the tree stage of
commit ``04b20c4`` on r43's placement at 4 threads.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 3 min
     -
   * - floorplan and grid
     - 3 min
     -
   * - placement
     - 42 min
     - setup +43.7 ps at SS, hold +10.4 ps at FF, 57% utilization
   * - tree (3_1)
     - 7.5 min
     - 98 tree buffers moved onto their loads, 60 registers moved to a
       nearer leaf, 103 leaf buffers moved to their registers' centre
   * - setup after the tree (3_2)
     - 10 min
     - -33.8 ps over 719 endpoints under the 10 ps margin, then +10.4 ps
   * - hold, setup, hold (3_3 to 3_cts)
     - 10 min
     - setup +10.1 ps at SS, hold +26.7 ps at SS and +15.0 ps at FF
   * - first global-route repair (4_1)
     - 57 min, stopped
     - global route 4 min 41 s; -121.2 ps after slew repair; -55.6 ps at
       the end of the endpoint passes (iteration 371); -34.5 ps at
       iteration 680 in the sizing phase

Clock leaves
------------

r42c's worst clock slew at TT (205.5 ps against 60) was at a register of a
leaf whose buffer stood at the east end of 16 registers spread over 67 um.
Commit ``22bdc2a`` moved each leaf buffer with a register over 30 um away to
the centre of its registers' box when that brought the farthest one 10 um
nearer. On r43 that moved 103 buffers, but some leaves are wider than any
centre can serve: the farthest register of ``clkbuf_2_0_0__097019_`` went
from 132.9 to 79.2 um.

Commit ``04b20c4`` splits each leaf's registers in halves along the longer
side of their box until each group lies within 30 um of its centre, and
gives each group a buffer of the leaf's kind at that centre, fed from the
leaf buffer's input. Both tree databases were timed at TT with placement
parasitics (clock wires as M5) by a probe script outside the flow:

.. list-table::
   :header-rows: 1

   * - tree
     - leaves split
     - clock pins over 60 ps at TT
     - worst clock slew at TT
     - mean register arrival at TT
   * - r43 (centring alone)
     - 0
     - 19 of 17,986
     - 86.1 ps (``u_bank0.s2_tag[32]``)
     - 395.5 ps
   * - e3 (split)
     - 75, 138 buffers added
     - 0
     - 41.0 ps (``u_coherence.u_fetch.fetch_addr[1308]``)
     - 396.3 ps

Placement parasitics read r42c's 205.5 ps leaf at about 69 ps, so the
figures compare the trees and do not predict the routed slew. The probe
script found only 31 port registers where sign-off counts 1,328, so its port
skew figures were not used.

Sensor alarm
------------

Commit ``f3ff745`` gives the sensor's alarm pin the ``clk`` arc that valid
has, as a start point, and bounds the crossing through the pin. On r43's
floorplan database with the func constraints at SS:

.. code-block:: text

   Startpoint: u_sensor (rising edge-triggered flip-flop clocked by clk_sensor)
   Endpoint: u_sensor_if.u_sync_alarm.first_stage$_SDFF_PN0_
     415.93  415.93 ^ u_sensor/alarm (thermal_sensor)
      30.69  446.61 ^ _169904_/Y (AND2x2_ASAP7_75t_R)
    1250.00 1250.00   max_delay
             775.30   slack (MET)
   min through alarm: No paths found.
   Startpoint: u_reset_sync.second_stage$_DFF_PN0_ (clocked by clk)
     max: 844.75 slack (MET)     min: 237.11 slack (MET)

The alarm wire is bounded by the 1250 ps maximum delay, its hold check is
waived through the pin alone, and the reset path into the same stage keeps
its setup and hold checks within ``clk``.

The sizing phase on global routes
---------------------------------

The first setup repair on global routes (4_1) ended its endpoint passes at
iteration 371 at -55.6 ps, on the write data of ``u_bank0.u_data0``. The
repair then went on into its sizing phase (``+`` in the log), which walks
every endpoint under the margin while setup is missed: -41.4 ps by iteration
493 and -34.5 ps by 680, at about 3.5 s an iteration, with 2,332 endpoints
to go. r43 was stopped there. r42's same stage ended at +15.4 ps; r43 differs
from it in the tree's leaf buffers alone, and why its global-route slack is
worse was not found.

Commits ``9cc8d09``, ``d8f34ac`` and ``d8c59b7`` bound both global-route setup
repairs: ``-max_iterations`` ends that sizing phase (it ends only one
endpoint's passes in the first phase), 500 a part on the first stage, and
on the second stage 400 at 0 ps margin, then 150 on the worst 1% of the
endpoints under 40 ps with 2 passes each.

Not run
-------

r43 was not routed, so the hold ECO's new retry in a fresh session (commit
``c9ef067``) and the slew repair in its SS rounds (commit ``110296a``) have not
run here.
