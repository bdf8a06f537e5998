=========================
trowbridge-isu block plan
=========================

The ISU is the posted-interrupt stash unit of the interrupt controller of a
128-core server processor. It takes interrupt messages that the IOMMU has
already remapped, sets the vector's bit in the 64-byte posted-interrupt
descriptor, which it holds unique in a local line buffer, and, when a
notification is due, stashes the line into the target core's cache over the
mesh and sends that core a notification. The chip carries four copies, one per
I/O quadrant, and nothing in the block depends on which copy it is.

The block is one flat ASAP7 design, ``isu``, at 800 MHz (1250 ps). It was
planned at about 50,000 standard cells (55,277 after synthesis in r23), and
it holds 18 SRAM macros and a black-box thermal sensor from the
power-management team.

This document is the specification. Ports, flit formats, registers and the
outcome of every collision are tabulated in the interface specification, the
companion document of this one.

Descriptor and messages
=======================

We use the usual posted-interrupt descriptor layout.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use in the ISU
   * - 255:0
     - PIR
     - one bit a vector, ORed by merges
   * - 256
     - ON (outstanding notification)
     - set by the merge that owes a notification
   * - 257
     - SN (suppress notification)
     - read only
   * - 279:272
     - NV (notification vector)
     - read only, sent in the notification
   * - 319:288
     - NDST, of which 294:288 name one of 128 cores
     - read only, the stash target and notification destination
   * - 511:320
     - other fields
     - never written, carried through unchanged

A merge ORs one or more vector bits into PIR. If ON and SN are both clear it
also sets ON and owes one stash and one notification to the core in NDST.
Whether the vector bit was already set does not matter, so the decision needs
ON and SN only.

An ingress message carries the line address PA[51:6] in bits 45:0 and the
vector in bits 53:46. Bits 63:54 are reserved. A notification carries the core
in bits 6:0 and NV in bits 15:8.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - Ingress queue
     - ``isu_ingress``
     - four-entry queue behind ``ing_*``, one message a cycle
   * - Coalescing buffer
     - ``isu_coalesce``
     - ``COALESCE_ENTRIES`` entries, one per line, each a line address, a
       256-bit mask and a state; issues to the banks oldest first
   * - Line-buffer bank (two)
     - ``isu_bank``
     - tag and data macros, valid bits, pseudo-LRU, the merge and fill
       pipeline, the snoop's tag and data accesses
   * - Coherence and ordering engine
     - ``isu_coherence``
     - CHI link layer and credits, fetch table, fill buffer, write-back
       buffer, the snoop pipeline and its CAM
   * - Stash and notification engine
     - ``isu_stash``
     - stash buffer, copy-backs with a stash target, the notification port
       and its priority slot
   * - Registers
     - ``isu_regs``
     - AXI4-Lite slave on the register clock, counters, error log, sensor
       code and alarm

Wrappers, each in its own file: ``isu_sram_data`` (fakeram_256x64),
``isu_sram_tag`` (fakeram7_64x256), ``isu_clock_gate`` (ICGx1 with test
enable), ``isu_sync`` (two-flop synchronizer), ``isu_reset_sync``. The sensor
interface ``isu_sensor_if`` holds the sensor's synchronizers and the
power-controller outputs.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - structure
     - entries
     - reason
   * - ingress queue
     - 4
     - covers the registered ``ing_ready``
   * - coalescing buffer
     - ``COALESCE_ENTRIES``, 8 planned, 4 to 16 allowed
     - set at trial synthesis to bring the block nearest 50,000 cells
   * - fetch table
     - 8
     - ReadUnique in flight
   * - fill buffer
     - 3 lines
     - one CompData every two cycles with a short credit loop
   * - write-back buffer
     - 2 lines
     - dirty victims
   * - stash buffer
     - 6 lines
     - one stash every two cycles while home answers copy-backs within
       4 cycles

Memories
========

Each bank holds 4 ways of 64 sets (256 lines). Bank is PA[6], set is
PA[12:7] and the tag is PA[51:13].

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_bank0.u_data0`` .. ``u_data7``, same in ``u_bank1``
     - fakeram_256x64 (16.72 x 42.0 um)
     - slice s of every line (bits 64s+63:64s) at address set x 4 + way
   * - ``u_bank0.u_tag``, ``u_bank1.u_tag``
     - fakeram7_64x256 (33.25 x 46.8 um)
     - per set, 64 bits a way: tag (38:0), a written-one valid bit (39),
       spare (63:40)

The macros have no write mask, so a write replaces the whole word. We keep the
authoritative valid bit of every way in flops beside the tag macro (256 a
bank), and the macro's valid field is only written as one at fill. An
invalidate then clears a flop at once and never needs a read-modify-write of
the tag word. The tag word is written only by a fill, and only one fill may be
in a bank's pipeline for a given set, so the word that the fill read at T is
still current at its W. The pseudo-LRU tree (3 bits a set) is in flops too.
Bit 0 names the half that holds the next victim (0 for ways 0 and 1, 1 for
ways 2 and 3), bit 1 the victim within ways 0 and 1, and bit 2 the victim
within ways 2 and 3. The W of every merge and install points the bits on its
way's path away from that way. An install takes the lowest invalid way, and
only when all four are valid the way that the tree names. The tree is not
reset.

The fakeram views are typical-only. Their timing carries a 10% derate and
every figure that rests on them is an estimate.

Which lines are held
--------------------

A line is fetched only to take a merge, and the merge is applied as the line
arrives. If the arriving line has ON and SN both clear, the merge owes a
stash, so the line goes straight from the fill buffer to the stash buffer and
is never installed. Only lines with ON or SN set are installed, every fill is
installed dirty, and nothing but the ISU writes a line while it holds it.
Hence:

- every held line is unique and dirty, and there is no clean state;
- every held line has ON or SN set, so a merge that hits never owes a stash
  or a notification, and writes only the PIR slices 0 to 3;
- the only stash decision is made on the fill, from the fill data.

The tag word therefore carries no copy of NDST, NV, ON or SN. No decision of
a merge or a snoop needs them: a merge that hits owes nothing, and a snoop
never finds ON due.

Merge and fill pipeline
=======================

Each bank has one pipeline of five stages. An operation is either a merge (a
coalescing entry whose line is expected to be held) or an install fill (a line
from the fill buffer with ON or SN set).

.. list-table::
   :header-rows: 1

   * - stage
     - merge
     - install fill
   * - I
     - the coalescing buffer picks its oldest ready entry of the bank whose
       line is not in the snoop register; registered
     - the fill buffer offers its oldest install line of the bank; fills go
       before merges
   * - T
     - the set goes to the tag macro
     - same
   * - C
     - tag read, 4-way compare with the valid flops; hit and way registered.
       A miss moves the entry to fetch-wait, or to wait if the line is in the
       write-back or stash buffer
     - victim chosen (first invalid way, else pseudo-LRU); its valid flop is
       cleared; tag word written, since I starts nothing in the cycle after
       an install and the tag port is free
   * - R
     - slices 0 to 3 read at (set, way)
     - all slices of the victim read, if the victim was valid
   * - W
     - the entry's current mask is ORed into slices 0 to 3, written back and
       also captured in the bank's holding register; pseudo-LRU updated
     - fill line with the entry's mask ORed in, written to all slices;
       valid set; victim to the write-back buffer; the entry retires, keeping
       bits that arrive in this cycle; CompAck is queued

The data macros are single-port, so an operation that uses them needs the
data port in R and in W. A per-bank reservation of the data port for the next
cycles lets I start a merge every two cycles, and two banks give one merge a
cycle when traffic alternates between them. The R-to-W loop (macro output, OR,
macro input) is one cycle and stays inside each macro pair's channel.

An entry's mask is read in W, not at issue, so a message that arrives while
its merge is in flight is still applied if it arrives before W. In the W cycle
the entry keeps only the bits that arrive in that cycle. If any did, it
returns to ready, else it is freed.

Hazards and how they are closed:

- Two operations for one line are never in a pipeline together, because the
  coalescing buffer holds one entry a line and an entry has one operation in
  flight.
- A merge issued behind an install fill that evicts its line misses in C,
  because the victim's valid flop was cleared in the fill's C. The miss
  finds the line in the write-back buffer (or in the fill's R or W stage) and
  the entry waits instead of fetching.
- An entry that waits returns to ready when any write-back or stash buffer
  entry is freed, and retries.
- Only one install fill is in a bank's pipeline at a time, so the tag word
  that it read is still current when it writes it in C.
- An entry that goes to wait in the cycle in which a write-back or stash
  entry is freed is woken by that free too, so no wake-up is lost.

Fills and stashes
=================

A miss in C moves the entry to fetch-wait. The fetch table takes one such
entry a cycle while it has room, sends ReadUnique (ExpCompAck set), and
records the entry. CompData arrives as two beats (DataID 0 and 2) in the fill
buffer. The two beats of one line must be consecutive DAT-in flits.

ON and SN are in the upper beat, so the fill buffer knows the line's kind
once both beats are in:

- Both clear: a stash fill. In one cycle the line, with the entry's mask ORed
  into PIR and ON set, moves into a stash buffer entry together with its core
  and NV, the coalescing entry retires (keeping only bits that arrive in that
  cycle), and CompAck is queued. This is the W that owes a stash. A stash fill
  waits for a free stash buffer entry. When no complete line is waiting, the
  move happens in the cycle in which the last beat is still in the DAT-in
  register, taking that beat from the register, and the line's credits are
  granted again in the same cycle. The DAT-in credit loop is then six cycles
  for three lines, which keeps DAT in busy in every cycle of a stash stream.
- Otherwise: an install fill through the bank pipeline as above. It waits for
  a free write-back buffer entry, since its victim may be valid.

CompAck is sent only after the fill's W (install) or the move (stash), so the
home does not snoop the line while the fill is still in a buffer.

A stash buffer entry sends WriteBackFull with StashNIDValid set and StashNID
the line's core. Home answers CompDBIDResp. The entry's notification is sent
independently as soon as the notification port is free, oldest entry first.
The copy-back data (CopyBackWrData, two beats, resp UD_PD) is sent only after
both the CompDBIDResp has arrived and the entry's notification has been
accepted. The ISU therefore still owns the line until its notification is
out, and a snoop in the meantime finds it in the stash buffer. The entry is
freed after its second data beat.

A write-back buffer entry sends WriteBackFull without a stash target, and its
data after CompDBIDResp.

Snoop pipeline
==============

One snoop is handled at a time. The SNP channel has two credits, so a second
snoop waits in a register behind the first. Cycle numbers count from the
flit's cycle at the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - SNP flit at the port, captured in flops beside the tag macros. It goes
       on only if no install fill is in its bank's I to W stages. While it
       waits, stage I of its bank starts no new install fill
   * - 1
     - snoop register holds the line and its bank; the coalescing buffer
       issues nothing for that line and the bank's I starts nothing; set
       index to the bank's tag macro (a T of the bank in this cycle is
       cancelled, gives back its data port booking and its entry returns to
       ready); a merge for the line in C is cancelled the same way; the data
       port is reserved for cycle 3 and a W already booked there slips to
       cycle 4; CAM against the fetch table, fill buffer, write-back buffer
       and stash buffer, registered
   * - 2
     - tag read and 4-way compare; source decided and registered (stash
       entry, write-back entry, macros at a way, or none); a pending
       notification of the stash entry that holds the line is loaded into
       the notification output register if it is free, and is otherwise
       the next one offered, ahead of the queue
   * - 3
     - valid flop of the hit way cleared; data macros read at (set, way); the
       coalescing entry of the line, if it is not waiting for a fetch, has
       its mask captured into the snoop mask register and retires (it keeps
       bits that arrive in this cycle, as in W); the buffer entry that holds
       the line is marked snooped; an owed notification is on ``ntf_valid``;
       a dataless SnpResp_I is loaded into the RSP-out register
   * - 4
     - line read (macro output or buffer), the snoop mask ORed into PIR,
       beat 0 loaded into the DAT-out register, beat 1 into the snoop beat
       register; SnpResp_I at the RSP-out port
   * - 5
     - SnpRespData_I_PD beat 0 at the DAT-out port; beat 1 loaded
   * - 6
     - beat 1 at the port; the snoop register is cleared

The snoop's data read in cycle 3 takes the data port ahead of a W, which
slips one cycle and writes from the holding register. A merge in R in cycle 1
for the snooped line writes in cycle 2, before the snoop reads, so the
response holds it. Later operations for the line are blocked from issue by the
snoop register.

A notification already on ``ntf_valid`` is never withdrawn. A snoop with a
notification owed sends its data only once that notification has been
accepted. The DAT-out register is loaded in cycle 4 only if the owed
notification was accepted by the end of cycle 3, which is the case when
``ntf_ready`` was high in cycle 3. An empty output register is not enough,
since it may have been emptied by another stash entry's notification.

Every snoop is answered by giving up the line. SnpRespData carries resp I_PD;
SnpResp carries I. A snoop for a line whose fetch is outstanding (no data
yet) gets SnpResp_I and the waiting entry stays. A snoop for a line whose
CompData is in the fill buffer breaks the CHI rule that home waits for
CompAck; it is answered SnpResp_I and logged as a protocol error, and the
fill carries on as normal.

A snoop that finds a write-back or stash entry before its first data beat
has left gets SnpRespData_I_PD from the buffer, and both copy-back beats then
carry resp I. Once the first copy-back beat has left with UD_PD, the home has
ordered the copy-back first, so the snoop gets SnpResp_I and the second beat
also carries UD_PD. The two are never mixed within one copy-back.

Uncontended latency, port to port, is 5 cycles with data and 4 without. A
snoop is contended when an install fill is in its bank's pipeline, another
snoop is ahead of it, a notification it owes is not accepted in cycle 3, or
the RSP-out or DAT-out credit or register is not free.

Ordering rules
==============

- A snoop that finds a merge pending for a line that the ISU holds (in the
  macros, the write-back buffer or the stash buffer) returns the line with the
  whole merge applied, and the coalescing entry retires. ON is never due at
  that point, because every held line already has ON or SN set. A merge
  pending for a line that is still being fetched does not retire.
- A notification owed for the snooped line is the notification of the stash
  entry that holds it. It is sent to the core held before the snoop, ahead of
  the notification queue, and the snoop response waits until it is accepted.
  After the response leaves, nothing further goes to that line's old core:
  the stash entry's copy-back data then carries resp I, and home must neither
  write nor stash data with resp I.
- Other notifications wait only for ``ntf_ready``, never for a stash's
  completion. The copy-back data waits for its notification.
- A snoop that finds the line in the write-back or stash buffer is answered
  from that buffer, and the buffer's copy-back data later goes out with resp
  I.
- A dirty victim is read into the write-back buffer before the fill
  overwrites it. The fill buffer is in the snoop CAM, and CompAck is sent only
  after the fill's tag write.
- A CHI response whose TxnID is not outstanding is dropped and logged in the
  error log.
- DAT out serves snoop data first, then write-back data, then stash data.
  REQ out serves its three sources in turn (fetch, write-back, stash).

Protocol model
--------------

Two Murphi models are checked with ``make model``: one of the messages
between the ISU, the home and two cores, and one of the bank and snoop
pipelines cycle by cycle. What they found and what had to be decided is
recorded in the section below, and each counterexample is a testbench run.

Both models are written for Rumur (Debian package ``rumur``). ``make model``
generates each verifier, compiles it with ``-O2 -mcx16`` and runs it with four
threads. The target fails when a verifier reports an error, when a cover point
is never reached, or when a run takes more than five minutes.

Message model
~~~~~~~~~~~~~

``model/murphi/isu_messages.m`` holds the stash unit, a home node with a
directory and two cores. A merge, a fill or a snoop of the unit is a single
step, and every CHI message is a step of its own, so messages arrive in any
order. Each sender has one slot a line in each direction, and a second message
into a full slot stops the run, as does any message that its receiver does not
expect in its current state.

- The unit has a coalescing entry, a fetch, the fill buffer, one way of the
  line buffer, one write-back entry and one stash entry with its notification.
  A fill of a line outside the model may evict the held line at any time.
- Home serves one transaction a line at a time. It snoops the unit only after
  its CompAck and never between CompDBIDResp and the copy-back data. Data with
  resp I is neither written nor stashed.
- A core takes the line with ReadUnique. On a notification it clears ON, then
  takes PIR in a second access, so the line can leave the core in between. The
  hypervisor changes NDST once and sets SN once.

The checks are these.

.. list-table::
   :header-rows: 1

   * - property
     - holds when
   * - ownership
     - every line has exactly one current copy, counting the unit's ways and
       buffers, the cores, memory and data messages in flight
   * - data
     - every vector sent and not yet taken by a core is in the coalescing
       entry or in the current copy, and a vector once taken never comes back
   * - order
     - a notification leaves only while the unit still owns the line and names
       the NDST of the current copy, a dirty copy-back comes only from the
       owner, and home stashes only to the NDST of the data
   * - delivery
     - once input stops and all work drains, every line has ON clear and an
       empty PIR unless SN is set
   * - deadlock
     - once input stops, every path ends in that drained state

Pipeline model
~~~~~~~~~~~~~~

``model/murphi/isu_pipeline.m`` is one bank and the snoop pipeline, one model
step a clock cycle. Each cycle takes at most one ingress message, at most one
message from home (CompData, CompDBIDResp or a snoop) and a value of
``ntf_ready``. Between cycles, a core may take the vectors of a line that home
holds, and the hypervisor may flip its SN. The model holds the I, T, C, R and
W registers, the data port reservation, the W slip and the holding register,
the valid flops, tag word and data of each way, the coalescing entries, the
fill buffer with stash and install fills, the write-back and stash buffer
entries, the notification output register with its priority load, DAT out
arbitration and the snoop register through cycles 0 to 6.

Besides ownership, data, order and deadlock at cycle level, it checks that:

- two operations for one line are never in the pipeline together;
- the data port and the tag port are each used at most once a cycle;
- the tag word that an install fill writes equals the word that it read;
- without contention, snoop data is at the port 5 cycles after the flit;
- snoop data never leaves before the notification that the snoop owes.

Order is checked without NDST. Nothing may leave for a line (notification or
dirty copy-back) once the unit has answered a snoop for it.

Sizes and runs
~~~~~~~~~~~~~~

Both models run at the smallest size at which requests collide. The run times
are on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - message, ``make model``
     - one line with two vectors, one way, one write-back and one stash entry,
       two cores
     - 6,754,416
     - 106 s
   * - message, constants edited
     - two lines with one vector each, one hypervisor access
     - 4,758,950
     - 161 s
   * - pipeline, ``make model``
     - two lines of one set (three vectors and one vector), one way, one
       write-back entry, two stash entries
     - 2,733,670
     - 138 s
   * - pipeline, constants edited
     - three lines (two vectors, one, one), one stash entry
     - 13,397,296
     - 875 s

The data port case below needs three lines. That run takes too long for
``make model``, so it is run by hand after a change to the pipeline.

The message model leaves out the bank pipeline, the link layer with its
credits and activation, reset, retries from home, evictions by cores and the
clearing of SN. A notification that reaches a core which already has one
pending merges with it.

The pipeline model leaves out the second bank, every set but one, every way
but one, the ingress queue, the fetch table limit, REQ out arbitration, the
second snoop that waits behind the first, and NDST. DAT out and RSP out always
have a credit, home sends at most one message a cycle, CompData arrives as one
event, CompAck reaches home at once, and a free choice stands for pseudo-LRU.
SnpResp_I without data is never sent to a home that follows these rules, so
the 4-cycle latency of a dataless response is not exercised.

Findings
~~~~~~~~

The message model found no fault. The unit never has two requests for one
line outstanding, and a snoop always finds the line's data, so the SnpResp_I
answers for a fetch in flight and the protocol error for a snoop that meets the
fill buffer are never reached. The design review's cases of a stash with a kept
copy, a snoop between a stash's request and its data, and a snoop racing a
write-back are all among the states explored.

The pipeline model found five faults in the first text of this specification.
Each is closed by the rule in the table, and the model passes with all five.
Setting a rule's constant at the head of the model to false brings its
counterexample back, and each counterexample is a testbench run.

.. list-table::
   :header-rows: 1

   * - case
     - failed check
     - rule
   * - The fill buffer offers an install fill in the snoop's cycle 1. Its C
       falls in cycle 3, chooses the snooped line as victim while the snoop
       reads and invalidates it, and moves it to the write-back buffer
       unmarked, so the line goes out twice. With a third line, a merge whose
       W slipped to cycle 4 meets the fill's victim read in the same cycle.
     - one owner (17 steps); data port once a cycle (17 steps, three lines)
     - The bank's I stage issues nothing in the snoop's cycle 1
       (``ISSUE_HOLD_IN_SNOOP_CYCLE_1``).
   * - I takes an operation three cycles after an install fill, so its T
       reads the tag macro in the cycle in which the fill's W writes it.
     - tag port once a cycle (10 steps)
     - I issues nothing while an install fill is in R (``TAG_PORT_HOLD``).
   * - A message for the line arrives in the cycle in which a stash fill
       moves the line (or an install fill writes it). The entry retires and
       the bit is lost.
     - no vector lost (6 steps)
     - A fill keeps the bits that arrive in its W or move cycle, as a merge's
       W does (``FILL_KEEPS_ARRIVALS``).
   * - A merge misses in C and finds its line in the stash buffer in the
       cycle in which that entry's second data beat frees it. The entry goes
       to wait after the only wake-up and never leaves it.
     - deadlock (13 steps)
     - A buffer entry freed in a cycle also wakes an entry that goes to wait
       in that cycle (``WAKE_ENTERING_WAIT``).
   * - Another stash entry's notification holds the output register in the
       snoop's cycle 2 and is accepted in cycle 3. The register is empty at the
       start of cycle 4, so the snoop data leaves before its own notification.
     - snoop data before the owed notification (15 steps)
     - DAT out is loaded only once the owed notification has been accepted,
       not when the register is empty (``DATA_WAITS_FOR_ACCEPTANCE``).

The first rule costs one issue slot of the bank for each snoop. The second
costs one issue slot for each install fill.

Decisions
~~~~~~~~~

The models needed these points settled:

- Home must serve each line on its own. The unit holds a fill's CompAck while
  the fill waits for a write-back entry, and that entry's copy-back needs
  CompDBIDResp for another line.
- When the hypervisor changes NDST with ON set, it must post the notification
  to the new core itself. A notification that reaches the old core before the
  change is otherwise dropped there. The model without this step strands a
  vector in 19 steps. This is a rule for the system software.
- A snoop in cycle 0 also waits for an install fill that I takes in that
  cycle.
- A T cancelled by a snoop gives back its data port booking.
- For a W that slips, the mask is read and the holding register loaded in the
  booked cycle, and the macros are written one cycle later.
- The notification output register is loaded only when it is empty at the
  start of a cycle, and a notification that a snoop owes is loaded first.
- A copy-back with resp I still sends both data beats, and its entry is freed
  after the second.

CHI link layer
==============

The six channels use link credits. The ISU counts the credits that it has
received on REQ, RSP out and DAT out and spends one a flit. It grants credits
on SNP (2), RSP in (4) and DAT in (two a fill buffer line), one a cycle, up to
what it can hold.

A reset of the ISU alone loses its lines and outstanding transactions, so the
links use the activation handshake. After reset the ISU raises
``link_tx_activereq`` and keeps it high. Credits on the transmit channels
count only once ``link_tx_activeack`` is high. On the receive side the ISU
answers ``link_rx_activereq`` with ``link_rx_activeack`` and only then grants
credits. When the mesh drops ``link_rx_activereq`` the ISU stops granting,
counts the credits returned (LCrdReturn flits, opcode 0), and drops
``link_rx_activeack`` once all are back. The mesh stop's link and the home's
state for this requester must be reset with ``rst_n``.

Transaction IDs are the kind in bits 7:4 (0 fetch, 1 write-back, 2 stash) and
the entry in bits 3:0.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk``
     - port
     - 1.25 ns (func), 10 ns (shift)
     - core clock and scan shift clock
   * - ``clk_reg``
     - output of ``u_regs.u_clock_gate``
     - 2.5 ns
     - ``clk`` gated by ``reg_clken``, which is high every other cycle;
       edges 1, 2, 5 of ``clk``
   * - ``clk_sensor``
     - port
     - 40 ns
     - feeds only the sensor macro

``clk_reg`` shares the core tree, so the two domains are timed together and
need no synchronizers. The testbench asserts that ``reg_clken`` alternates,
since the generated clock's waveform assumes it.

There is one reset, ``rst_n``, active low. It is asserted asynchronously and
released through ``isu_reset_sync`` in each of ``clk`` and ``clk_reg``. The
synchronized resets drive synchronous resets in the flops, because no scan
flop of the kit has an asynchronous reset, and the handshake outputs at the
ports are ANDed with them so that they drop at once. Both domains are reset
together; there is no reset of one domain alone, and ``clk_sensor`` has no
flop in the block. No port accepts a transfer while the logic behind it is in
reset.

In ``test_mode`` the reset synchronizers are bypassed, so scan shift never
resets the chains. In shift, ``scan_en`` is 1 and every clock gate is forced
on through its test enable.

Clock gates are inferred in synthesis for wide enabled registers (coalescing
masks, stash and write-back buffers). Six registers in seven sit behind one
of the 62 inferred gates.

Scan
====

The block has full scan. The floorplan stage replaces every DFFHQNx1 by its
scan twin SDFHx1, before the core is sized, and the placement stage stitches
the flops into 16 chains by location after global placement. The stitch
writes the chain description (``scan_chains.txt``), which is handed off for
pattern generation and read by the shift simulation.

.. list-table::
   :header-rows: 1

   * - port
     - in shift
   * - ``scan_en``
     - 1, so every scan flop takes SI and every clock gate is open
   * - ``test_mode``
     - 1, so the reset synchronizers are bypassed
   * - ``scan_in[i]``
     - SI of the first flop of chain i
   * - ``scan_out[i]``
     - QN of the last flop of chain i

- The 13,160 scan flops form 16 chains of 822 or 823 flops. The flops of one
  clock-gate subtree follow each other: the subtrees are taken in order of
  their centres from south to north, the flops of each from the nearest to
  the last one taken, and the whole sequence is cut into 16 chains. A shift
  step then crosses from one gated subtree to another only 63 times in all
  (r08, on an earlier placement). The order is kept because the subtrees'
  arrivals differ by up to 220 ps, and a chain ordered by location alone
  crosses them at nearly every step (4,800 hold misses at the scan inputs
  after the tree in r08). It costs wire: 52 mm between flops against 27 mm
  (r08).
- SDFH has only a QN output, so every stage inverts. A bit shifted in reaches
  the flop at position p inverted when p is odd, and reaches ``scan_out``
  inverted when the chain length is odd. The description gives this parity
  for every flop and chain.
- The test enable of every clock gate follows ``scan_en``, not
  ``test_mode``. In capture each gate then obeys its own enable, so the
  enable logic is tested and the captured state is the functional one.
- The chains need no lockup latch. Every scan flop is clocked from ``clk``,
  directly, behind an inferred gate or on ``clk_reg``, and in shift every
  gate is open, so a step from one branch to another is a path within one
  tree that is timed and repaired for hold. ``clk_sensor`` clocks only the
  sensor. The stitch stops if a scan flop hangs on another clock port.

Eight flops stay out of the chains:

.. list-table::
   :header-rows: 1

   * - flops
     - reason
   * - both stages of ``u_reset_sync``, ``u_reset_sync_port`` and
       ``u_regs.u_reset_sync_reg`` (six DFFASRHQNx1)
     - they have an asynchronous reset, which no scan flop of the kit has;
       ``test_mode`` bypasses them in shift
   * - ``first_stage`` of ``u_sensor_if.u_sync_valid`` and
       ``u_sensor_if.u_sync_alarm``
     - they sample the sensor's asynchronous outputs, and no chain may end on
       a synchronizer's first stage

The layout is timed with ``scan_en`` and ``test_mode`` free
(``constraints/flow.sdc``), so that repair sees the shift paths beside the
functional ones and gives the chains their hold buffers. The sign-off modes
hold both by case analysis. ``make scan-sim`` shifts zeros and then random
bits through all 16 chains of the final netlist in Icarus with the kit's cell
models, and checks every ``scan_out`` bit and every flop's state against the
description.

Sensor
======

The thermal sensor ``thermal_sensor`` (12 x 10 um) has pins ``clk``,
``code[9:0]``, ``valid``, ``alarm``, ``VDD`` and ``VSS``. Its signal pins are
on M5, its supply pins on M6, and its LEF obstructs M1 to M4. ``valid`` pulses
for one sensor cycle per conversion and ``code`` holds until the next
conversion, at least 16 sensor cycles later.

``valid`` and ``alarm`` each pass through ``isu_sync``. ``code`` is captured
in the core domain on the synchronized rising edge of ``valid``. Each of the
three crossings carries ``set_max_delay -ignore_clock_latency`` of one core
period with ``set_false_path -hold``, because the synchronizer or the
qualifying enable makes the capture safe and only the wire delay needs a bound.

The code and alarm are readable in registers and forwarded on
``pmc_temp_code``, ``pmc_temp_valid`` and ``pmc_alarm``, registered on
``clk``.

Floorplan
=========

.. code-block:: text

    north:      DAT in, REQ, RSP in     | SNP, RSP out, clk |     DAT out
    +-------+------+---------------------------------------------+------+--------+
    |       | TAG0 | CHI link, fetch table, fill buffer, snoop,  | TAG1 |        |
    |ingress|  MY  | stash buffer, write-back, DAT out mux       |  R0  |regs,   |
    |queue, |      |                                             |      |sensor  |
    |coales-+------+---------------------------------------------+------+if,     |
    |cing   | 0 |ch| 1   0 |ch| 1   0 |ch| 1   0 |ch| 1   data macros   |pmc     |
    |buffer | 0 |  | 1   0 |  | 1   0 |  | 1   0 |  | 1   (bank 0 or 1) |[sensor]|
    +-------+---------------------------------------------------------------+--------+
    south: reset, test          (covered by data macros)           AXI, ntf, reg_clken

The core area is (standard-cell area + macro area) / 0.54 at an aspect ratio
of 2:1, taken from the frozen netlist after the scan flops have replaced the
plain ones. Its 9,025 um2 of cells and 14,468 um2 of macros and sensor need
43,506 um2 at 54%. At 2:1 that is a core height of 147.5 um, rounded up to
149.04 um, and at that height a width of 291.9 um, rounded up to 293.76 um,
since each edge is a whole number of 2.16 um steps that hold rows, sites and
the M1, M4 and M5 pitches. The die adds one step on each side, which gives
298.08 x 153.36 um (45,713.5 um2). The outline is frozen with the RTL, so the
floorplan script takes these sizes as numbers and reports the utilization
that results (53.7% in r23), which ``make check-floorplan`` holds to the 54%
start within two points.

The main sizes follow from the macros:

- A data macro pair is 16.72 + 15 + 16.72 = 48.44 um wide. The four pairs
  stand back to back and take 193.76 um, which leaves 100 um of core width
  for the west and east regions (56.16 and 43.84 um).
- The two data rows are 2 x 42 um high, with two M4 tracks (0.096 um)
  between them so that the route to the lowest pin of an upper macro keeps
  its M4 spacing to the macro below. The tag macros are 46.8 um high, so
  18.14 um of rows remain between the data rows and the tags.
- The tag macros stand at the two ends of the banks, which leaves 127 um of
  ordinary rows between them in the north band.
- Each pair holds one slice of the line in both banks: bank 0's macro MY on
  the west, bank 1's R0 on the east, pins facing a 15 um channel that holds
  both banks' read-modify-write logic of that slice, the snoop multiplexer's
  slice and the macro hold buffers. Pair ``p`` holds slices ``2p`` (lower
  row) and ``2p + 1`` (upper row). Each channel runs the height of the data
  rows (2 x 42 um). Macros sit flush with the south edge.
- The slices are paired across the banks so that the read lines, victim
  lines and fill line of a slice stay in their pair's channel. Only M6 runs
  horizontally over the macro band. With a half of the row for each bank,
  every bit of them crossed it, and the repaired tree's global route ended
  with 78,408 of overflow (r10). Pairing the slices took the same placement
  probe from 13,599 to 1,923 (r11).
- The tag macros sit flush with the north edge, tag 0 (MY) over the west
  end of the banks and tag 1 (R0) over the east end, pins facing the middle
  of the north band, where the SNP and RSP-out pins enter. At the ends they
  keep the tag words and the requester flits from crossing a tag macro, over
  which only M6 runs east and west. With the tags 30 um apart around the
  middle, the placed block's global-route probe overflowed by 1,989, and with
  the tags at the ends by 4 (r15).
- The sensor's east side is 30 um from the die's east edge, its centre one
  third of the die height up from the south edge. It has a 3 um cell-free
  halo and a routing blockage on M1 to M4 over sensor and halo.
- No vertical channel between macros is narrower than 15 um, because row
  segments under 14 um beside a macro get no taps.
- Signals route on M2 to M7, and M1 serves pin access only. M8 and M9 carry
  power only.

.. figure:: ../runs/r23_units.png
   :width: 100%

   Placement of the run of record r23 (``make units-picture``), cells
   coloured by unit and macros named.

The picture follows the data flow. Messages enter on the west edge into the
ingress queue and the coalescing buffer, which fill the west region. Merges
go to the banks, whose tag macros stand at the two ends of the north band
and whose data macros form the pairs along the south edge. Most bank logic sits
in the north band beside its tag macro. The coherence engine's fetch table
and snoop logic sit in the north band under the CHI pins, and the stash
engine spreads along the top of the data rows to the east region beside the
registers and the sensor interface. The channels between the pairs do not
hold only the slices' read-modify-write logic: write-back flops fill much of
them, and the east two hold mostly the DAT out multiplexer, which feeds the
DAT out pins of the north edge. A cell whose name does not show its unit
takes the unit of the cells it drives, so single cells near a boundary can be
off.

Clock tree and closure
======================

The flow's stages, each a Tcl file in ``flow/`` and a database in
``build/isu``, and what each does for timing:

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - what it does
   * - ``2_place``
     - SS and FF
     - timing-driven global placement at a density of 0.5, scan stitching,
       port buffers (the scan inputs get theirs after stitching, since they
       have no load before it), the scan enable tree (SE pins split by
       location into groups of at most 16, each behind its own buffer, and
       those buffers grouped by at most 12 up to the port), repair of slew
       and load on placement parasitics
   * - ``3_1_tree``
     - SS and FF
     - the SRAM clock pins are taken off, the tree is built, registers left
       on a branch net move to the nearest leaf below it, registers more
       than 40 um from their leaf buffer move to a leaf of the same clock
       gate at most half as far, the ungated subtree's delay chain is
       trimmed until those registers arrive no later than the mean on
       placement parasitics, each SRAM gets its own buffer on the tap whose
       arrival brings its pin 60 ps ahead of the registers' mean, and the
       register clock gate moves to the tap that brings ``clk_reg`` to the
       mean
   * - ``3_2_setup`` to ``3_cts``
     - SS, then FF, in turn
     - setup at SS, hold at FF, setup at SS again, hold at FF again, each in
       a session with one corner, on placement parasitics
   * - ``4_1_groute``
     - SS
     - global route on M2 to M7, repair of slew (35% under the limit) and
       load, then setup with a 20 ps margin on the global routes, antenna
       diodes
   * - ``4_2_hold``
     - FF
     - slew and load repaired at FF, then hold repaired again on the global
       routes
   * - ``4_3_setup``
     - SS
     - setup repaired again on the global routes with a 40 ps margin, hold
       buffers kept
   * - ``4_route``
     - none
     - detailed route, antenna check; the database is written before
       extraction, which would drop the router's minimum-area patches
   * - ``5_final``
     - SS and FF
     - fill cells and extraction
   * - ``6_eco``
     - FF
     - rounds of hold repair on the routed block: the misses left after
       routing are repaired to a 5 ps margin on the extracted parasitics, the
       new buffers are legalized with every other cell locked, only their
       nets and their neighbours' nets are routed again, and the block is
       extracted afresh. Another round follows while an endpoint is within
       the margin, up to three rounds
   * - ``6_1_vt``
     - SS, then FF
     - rounds of flavour swaps on the routed block: each path within 5 ps of
       setup at SS gets its cells swapped to a faster flavour (RVT to LVT,
       LVT to SLVT; hold buffers never, flops only when nothing else is
       left); then, at FF, each swapped cell on a path within 1 ps of hold
       goes back and is not swapped again, and the block is extracted afresh.
       Another round follows while swaps are kept, up to three rounds. The
       flavours of a cell have the same outline, pins and obstructions, so
       no wire changes

Every stage and the sign-off run use 12 threads, and the count is part of
each stage's settings, so a stage built at another count is built again. On
this block the count did not change the result: r23 at 12 threads rebuilt
exactly the block that r22 had made at 8 and 14.

Hold is repaired in sessions that load FF alone. With SS and FF loaded
together the timer gave ``clk_reg`` the SS delays of the tree above its gate
at FF as well, and every path into ``clk_reg`` registers seemed to miss hold
by up to 362 ps, which sign-off, one corner at a time, does not see. Hold
repair there judges setup with late data cell delays scaled by 2.0, the ratio
of SS to FF delays, so that no delay cell breaks setup at SS.

Every hold repair keeps 20 ps of setup slack (``-setup_margin 20``), scales
the late delays of the delay cells (HB*) by 2.3, since they slow down more
than ordinary cells from FF to SS (2.17 on a light load), and then moves each
new hold buffer onto the centre of its loads and repairs once more, because
the resizer leaves a new buffer at its driver, where the weak delay cell
drives the wire. Without these, 44 endpoints missed setup at SS by up to
72.9 ps behind hold buffers (r18).

Hold is repaired a second time on the global routes, because they show most
of the clock delay that extraction adds. In r16, hold read +15.0 ps at FF
after the tree on placement parasitics and -45.6 ps at sign-off (414
endpoints). The capture clock of the worst path (``u_stash.data[930]``)
arrived 308 ps after the clock port on placement parasitics, 357 ps on the
global routes and 372 ps once extracted, and hold on the global routes read
-39.7 ps. The large gated subtrees (557 registers each behind one gate)
gained 30 to 87 ps from placement parasitics to extraction, and the ungated
subtree 14 ps.

The release of ``rst_n`` is timed in the flow as in shift: its minimum
arrival is 0 from the mean clock arrival, and its hold exception of the
functional constraints is taken off, so that hold repair meets removal at the
reset synchronizers (-85.6 ps at SS in r16, where the flow did not time it).
It gets no latest arrival in the flow, since the functional constraints time
its assertion by a maximum delay alone.

The register interface's inputs (``axi_*``) are timed by the functional
constraints from the mean arrival of ``clk_reg``, and by the shift
constraints from the mean arrival of ``clk``, which is earlier than the
registers of ``u_regs`` behind their gate. The flow adds their earliest
arrival from ``clk`` too (``-add_delay``, no latest arrival), since in r20
shift hold missed by 0.25 ps at FF from ``axi_araddr[2]``, a path the flow
had timed from ``clk_reg`` alone.

Budgets
=======

Port budgets count from the mean clock arrival at the registers. SNP input
and RSP-out output leave 35% of the period (438 ps) between port and flop, so
the SNP capture flops and the RSP-out register sit in the north band under
those pins. Other CHI channels leave 690 ps, ingress 750 ps, notification
625 ps, power-controller outputs 750 ps and AXI4-Lite 1500 ps of its 2.5 ns.

Static IR drop is at most 3% per rail across the block and 2% at the sensor's
supply pins. The specification gives 3 mW for each fakeram_256x64, 4 mW for
each fakeram7_64x256 and 0.3 mW for the sensor. At these figures the data
macros alone put 48 mW on the two banks' footprint of about 2 x 97 x 84 um
(16,300 um2, 2.9 W/mm2), so M8 and M9 are widest over the banks and the
sensor gets its own straps and the nearest pad. The block is fed from the
chip's bumps, modelled as VDD and VSS pads of 16 um on a 50 um pitch per rail,
staggered, each a set of source points on the M9 straps under it.

The ir check of sign-off adds the locked macro power (the same 3, 4 and
0.3 mW) to each instance's own Liberty power. In r23 a data macro then draws
5.29 mW, a tag macro 6.37 mW and the sensor 0.60 mW, 98.0 mW in the macros
against 56.3 mW at the specification's figures, so the drop that it reports
is an overestimate.
