r28 and r29: placements with parking closed at the pick
=======================================================

``make place`` at 12 threads on commit ``fecf355`` (r28, 23 minutes) and on
commit ``b771077`` (r29, 25 minutes), each in a build folder of its own while
another flow run shared the machine. r27's changes were made in ``fecf355``:
parking closes when the fill writer picks a line, the WriteBackFull register
holds only its entry and reads the address out a cycle later, and stage C and
the snoop's cycle 2 have compares of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - r27
     - r28
     - r29
   * - cells after synthesis
     - not recorded
     - 97,373
     - 98,141
   * - setup WNS at SS, ps
     - -398.2
     - -358.2
     - -327.4
   * - setup TNS at SS, ps
     - -1,127,507
     - -965,382
     - -765,449
   * - violating endpoints at SS
     - 4,279
     - 4,531
     - 4,171
   * - hold WNS at FF, ps
     - -2.1
     - -3.3
     - -0.4
   * - overflowed tiles (placer's estimate)
     - not recorded
     - 612 (0.36%)
     - 1359 (0.80%)
   * - SLVT share, %
     - 5.1
     - 5.3
     - 5.2

In r28 the paths of r27 are gone. The worst group is now the ingress queue's
head pointer into the coalescing masks (-358 ps, 1,536 endpoints): the head
pointer selects the message out of the four queue entries, the address then
goes to the six coalescing CAMs and the 40 fetch CAMs, the parked vectors of
the matching fetch entry are muxed out and compared with the message's
vector to decide whether it takes room, and the decision fans out to the
masks. The second group (-274 ps) runs from the copy-back table's
allocation register through the lowest free entry, the stash fill's room,
the fill writer and the snoop start into the select of the state row read.

Fixes in commit ``b771077``: the ingress queue keeps a copy of its head
entry in flops; each fetch entry compares the message's vector with its own
parked vectors beside the address compare; a stash fill's copy-back room is
counted a cycle ahead. r29 takes 31 ps off the worst path and 200 ns off the
TNS.

In r29 the worst group starts in stage C: ``c_set`` is compared with the set
of each way-state update of the previous cycle and of each busy stage, the
victim is chosen, and stage C's decision then moves the coalescing entry and
so selects the next value of its 256 mask bits (-327 ps into the masks,
-322 ps into the way state flops). Next come the snoop head into the state
row read (-186 ps, the late snoop start selecting the row's set ahead of a
64-way mux), the parking write into the fetch entries' vector slots
(-172 ps, the late park decision enabling 320 flops), the room counts
(-158 ps) and the ingress head register's own reload (-152 ps, the late pop
selecting the queue entry).

Fixes in commit ``50119a5``: the set compares are made at the row read, where
all their sets are in registers, and kept in flops beside the row; both rows
are read and the snoop start picks one; the room counts are the free entries
less this cycle's allocations; the ingress head register reads both
candidates ahead of the pop; and a fetch entry's next vector slot is written
on every hit, counted only when the message parks. The next placement is
r30.

Not judged here: the placer's overflow is an estimate, and neither
placement was taken through the tree or global routing.
