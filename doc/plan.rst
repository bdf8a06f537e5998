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
planned at about 50,000 standard cells (55,277 after synthesis of release 1.0
in r23), and it holds 18 SRAM macros and a black-box thermal sensor from the
power-management team.

Release 1.1 keeps every target of release 1.0 and adds one. The block sends
500 stashes a kilocycle, with DAT out carrying only stashes, while the home
answers ReadUnique and WriteBackFull 60 cycles after the request. Release 1.0
reached that rate only with round trips of 4 and 3 cycles. In 1.1 a line
waits in its bank for its copy-back instead of in a flop buffer, every way
has a state of its own, fills are written outside the merge pipeline, and
the fetch table and a new copy-back table have 40 entries each. The macros,
ports, clocks, starting utilization and snoop latency stay as they were.

This document is the specification. Ports, flit formats, registers and the
outcome of every collision seen at the ports are tabulated in the interface
specification, the companion document of this one.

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
     - one bit a vector, ORed by fills, merges and snoop responses
   * - 256
     - ON (outstanding notification)
     - set by the fill that owes a notification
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

Vectors are ORed into PIR. When a line arrives with ON and SN both clear and
a vector waits for it, the fill sets ON and owes one stash and one
notification to the core in NDST. Whether the vector bit was already set does
not matter, so the decision needs ON and SN only. Every line that the ISU
holds afterwards has ON or SN set, so a later merge owes nothing.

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
     - four-entry queue behind ``ing_*``, one message a cycle, with a copy
       of the head entry in flops that drives the coalescing and fetch
       table CAMs
   * - Coalescing buffer
     - ``isu_coalesce``
     - ``COALESCE_ENTRIES`` entries, one per line, each a line address, a
       256-bit mask and a state; issues to the banks oldest first
   * - Line-buffer bank (two)
     - ``isu_bank``
     - tag and data macros, way states, pseudo-LRU, the merge pipeline, the
       macro ports of the fill write and the copy-back read, the snoop's tag
       and data accesses
   * - Coherence and ordering engine
     - ``isu_coherence``
     - CHI link layer and credits, fetch table with its parked vectors, fill
       buffer and fill writer, the snoop pipeline and its CAM
   * - Stash and notification engine
     - ``isu_stash``
     - copy-back table, copy-back register stage and DAT out staging
       register, the notification port and its priority slot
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
     - ``COALESCE_ENTRIES``, 6 (8 in release 1.0), 4 to 16 allowed
     - set at trial synthesis (r24) as the smallest size that meets every
       rate target, since four and five entries miss the accepted and merge
       rates
   * - fetch table
     - 40
     - about 35 ReadUnique in flight at one stash every two cycles and
       60-cycle round trips
   * - fill buffer
     - ``FILL_LINES``, 4 (8 DAT-in credits)
     - the fill writer's credit loop with DAT in full, and one fill waiting
       for its evicting way
   * - copy-back table
     - 40
     - about 33 WriteBackFull in flight at one stash every two cycles and
       60-cycle round trips
   * - way states
     - 3 flops a way, 1,536 in all
     - the 1.0 valid flop and two more, beside each tag macro

Little's law sets the two tables. One stash every two cycles needs one fetch
and one copy-back every two cycles. A fetch entry lives from the miss in C to
its CompAck, which is the 60-cycle round trip to the first CompData beat and
about 10 cycles in the block (REQ arbitration, the second beat, the two cycles
of the fill write and CompAck). At one entry every two cycles that is about
35 entries. A copy-back entry lives from its allocation to its second
CopyBackWrData beat, which is the 60 cycles to CompDBIDResp and about 6 in the
block (REQ arbitration, the read grant, the register stage, the staging
register and two beats), so about 33 entries. We give each table 40, which
leaves some margin and keeps the entry number within the six TxnID bits.
Beyond about 80 cycles of entry life the fetch table limits the rate, and the
integration notes state the round trips for which it holds.

The workload run measured less margin than this estimate. In its long-trip
window the home saw on average 37.0 ReadUnique without CompAck and 35.5
WriteBackFull without their last data beat (``+test=workload``, seed 1, on
the frozen 1.1 RTL of commit ``60b8432``), that is 74 and 71 cycles a
transaction, against the 70 and 66 cycles of entry life estimated above.
The cycles between an entry's allocation and its request come on top, so at
60-cycle round trips the fetch table has at most 6 cycles of margin and the
copy-back table at most 9.

The tables hold pointers, not lines. Forty lines of 512 bits in flops would be
20,480 flops, so a line waits in its way for its copy-back, and only the fill
buffer holds whole lines in flops.

The fill buffer is sized for DAT in at one beat a cycle. A line holds its two
credits from their grant until the fill writer's row read frees it. In
release 1.0 the stash move freed a line in the cycle of its last beat, and the
credit loop took six cycles for three lines. The row read takes a complete
line from the fill buffer, so it frees the line one cycle after its last beat
at the earliest, and later when the bank's tag port or the writer is busy.
Four lines give a loop of eight cycles at a full DAT in. That covers the
slower free with one cycle to spare, or a fill that waits for its evicting way
while the other three lines free on time. The long-trip window of the
workload run reaches its target of 500 with four lines, so ``FILL_LINES``
stays at 4.

The stash buffer (6 lines) and write-back buffer (2 lines) of release 1.0 held
4,096 flops of line data. Release 1.1 drops them and adds the way states
(1,024 flops beyond the valid flops), the copy-back register stage and the DAT
out staging register (1,024), a fourth fill buffer line (512), the fill write
register (512), a second snoop beat register (256), the two tables and their
40-entry address CAMs. That is more than it removes, so at the 1.0 outline the
starting utilization would be above 54%. The outline is therefore derived
again at 54% from the 1.1 netlist at the 1.1 RTL freeze (see Floorplan).

Release 1.1 is planned at about 100,000 cells, the figure of the locked
``cells`` limit (release 1.0 was planned at 50,000). The sign-off size check
lets the synthesized netlist hold 1.5 times that, buffers and ties aside.
The trial synthesis of the 1.1 RTL (r24, commit ``29f5710``) gave 97,004
cells and 17,576 flops at six coalescing entries, with 94,328 cells at four
and 101,617 at eight. The flops rose by about 4,400 over release 1.0
(13,170), which is the recount above. Most of the other new cells are the
logic of the two 40-entry tables: their address CAMs for parking and the
snoop lookup, the read multiplexers for REQ, CompAck and the copy-back
candidates, and the enables of about 6,400 table flops. The frozen 1.1 RTL
(commit ``60b8432``) gave 102,218 cells and 17,982 flops (r34), after ABC
was set to map for 1000 ps (r32). With the REQ flit register kept whole it
gives 102,507 cells and 17,986 flops (r37, commit ``8b817b1``), and the 1.1
outline is derived from that netlist (r38). Nothing was added to reach a
size.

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
     - per set, one 64-bit tag word a way, ways 0 to 3 from the low end

.. list-table:: Tag word
   :header-rows: 1

   * - bits
     - field
   * - 38:0
     - tag, PA[51:13]
   * - 39
     - valid, written as one by every fill
   * - 46:40
     - NDST core of the filled line
   * - 54:47
     - NV of the filled line
   * - 55
     - ON, as the fill wrote it into the line
   * - 56
     - SN of the filled line
   * - 63:57
     - spare, written as zero

The tag word is written only by the fill writer. The macros have no write
mask, so a fill write is a read-modify-write of the whole tag row. The row is
read in the fill's first cycle and read again in every cycle that the fill
waits for the data port, because the tag macro does not hold its output over
an idle cycle. The write follows in the first cycle with a free data port and
takes the row read in the cycle before. Nothing else writes a tag row, one
fill at a time is written for both banks, and the bank takes no issue and no
snoop from the first read to the write, so the row that was read is still
current when it is written.

Only fills set ON, so the ON of a tag word is that of its line. Stage C and
the snoop use only the tag field, because a held line always has ON or SN set
(see Way states) and no merge or snoop decision needs the other fields.

The authoritative state of every way is in three flops beside the tag macro
(the valid flop of release 1.0 and two more), and the macro's valid field is
only written as one at a fill. A snoop or a copy-back then changes a way's
state at once and never needs a read-modify-write of the tag row.

The pseudo-LRU tree (3 bits a set) is in flops too. Bit 0 names the half that
holds the next victim (0 for ways 0 and 1, 1 for ways 2 and 3), bit 1 the
victim within ways 0 and 1, and bit 2 the victim within ways 2 and 3. The W of
every merge and every fill write points the bits on its way's path away from
that way. The tree is
not reset.

The fakeram views are typical-only. Their timing carries a 10% derate and
every figure that rests on them is an estimate.

Way states
==========

Every way is in one of six states.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 14 18

   * - state
     - meaning
     - stage C
     - snoop
     - victim choice
   * - INVALID
     - empty
     - miss
     - miss
     - yes, first
   * - RESERVED
     - empty, a fetch will fill it
     - miss
     - miss
     - no
   * - HELD
     - holds a line
     - hit, merge goes on
     - hit
     - yes, if choosable
   * - STASH
     - holds a line whose stash copy-back is pending
     - hit, merge in place, owes nothing
     - hit
     - no
   * - EVICT
     - reserved for a fetch while its old line's copy-back is pending
     - hit, waits
     - hit
     - no
   * - COPYING
     - copy-back read granted, or the line taken by a snoop while in STASH
       or EVICT
     - hit, waits
     - miss
     - no

The change was first planned with five states. COPYING is the sixth, because
no ReadUnique may leave for a line while its WriteBackFull is outstanding. C
must therefore keep merges for the line waiting until the copy-back's last
beat has left, while a later snoop must already miss it.

.. list-table:: Transitions
   :header-rows: 1
   :widths: 16 16 68

   * - from
     - to
     - when
   * - INVALID
     - RESERVED
     - C of a miss takes the way (fetch entry allocated)
   * - HELD
     - EVICT
     - C of a miss takes the way as victim (fetch entry and write-back entry
       allocated, and the WriteBackFull and the ReadUnique then leave in
       either order)
   * - HELD
     - INVALID
     - snoop, cycle 3
   * - RESERVED
     - HELD
     - fill write of a line with ON or SN set, or with both clear and no
       vector waiting for it
   * - RESERVED
     - STASH
     - fill write of a line with ON and SN clear and a vector waiting for it
       (parked, or in a FETCHING coalescing entry of the line), which sets ON
       in the line and the tag word and allocates a stash entry
   * - STASH, EVICT
     - COPYING
     - copy-back read granted, or snoop cycle 3 (entry marked snooped)
   * - COPYING
     - INVALID
     - second CopyBackWrData beat of a stash leaves
   * - COPYING
     - RESERVED
     - second CopyBackWrData beat of a write-back leaves, and only then may
       the fill waiting for the way be written

A way enters STASH only at a fill write, and HELD never becomes STASH.

Vectors that arrive while a line is fetched and find its parking full wait in
a FETCHING coalescing entry, and they must be in the line before it can leave.
The bank therefore pins the way that a fill writes when such an entry waits:

- While a bank cannot take an issue, the coalescing buffer offers it the
  FETCHING entry of the line in the fill writer in place of a ready entry. A
  bank never takes an issue in its fill write, so in the write cycle it
  compares the offered line with the line that it writes, and a match pins
  the way.
- The fill write makes the entry ready and puts it ahead of the bank's other
  ready entries.
- A pinned HELD way is not choosable as a victim, and the copy-back of a
  pinned STASH way is not read. The pin ends when the entry's W writes the
  way, or when a snoop takes the line, which claims the entry.
- The bank starts no fill row read while it has a pin, so it has one pin at
  most and no fill waiting for a copy-back entry can hold off the issue of
  the pinned entry.

Which lines are held:

- Every held line is unique and dirty. There is no clean state, and nothing
  but the ISU writes a line while it holds it.
- Every owed stash is decided at the fill's row read, from the fill data, the
  parked vectors and the coalescing entries of the line. A fill of a line with
  ON and SN clear owes a stash when a vector waits for it, and every fetch is
  made for a waiting vector.
- A held line therefore always has ON or SN set. Stage C never owes a stash,
  and a merge into a HELD or STASH line owes nothing.

Release 1.0 had the same property by another route: a fill with ON and SN
clear went from the fill buffer to the stash buffer and was never installed.
The first text of this change let a merge in C owe the stash of a HELD line
with ON and SN clear. The models then found a line that a snoop took with a
merge applied and ON still clear, and the fill rule above replaced it.

Merge pipeline
==============

Each bank has one pipeline of five stages, and every operation in it is a
merge of a coalescing entry. Fills do not pass through it.

.. list-table::
   :header-rows: 1

   * - stage
     - merge
   * - I
     - the coalescing buffer picks its oldest ready entry of the bank whose
       line is not in the snoop register, an entry made ready by a fill write
       counting as older than every other; nothing is picked while the bank's
       fill write is in progress or a copy-back candidate holds the bank;
       registered
   * - T
     - the set goes to the tag macro
   * - C
     - tag read, 4-way compare with the way states, outcome registered (see
       below)
   * - R
     - slices 0 to 3 read at (set, way)
   * - W
     - the entry's current mask is ORed into slices 0 to 3, which are written
       back, or captured in the bank's holding register when the W slips;
       pseudo-LRU updated

The data macros are single-port, so a merge needs the data port in R and in W.
A per-bank reservation of the data port for the next cycles lets I start a
merge every two cycles, and two banks give one merge a cycle when traffic
alternates between them. The coalescing buffer starts a merge in one bank a
cycle, in turn when both can take one. The R-to-W loop (macro output, OR,
macro input) is one cycle and stays inside each macro pair's channel.

An entry's mask is read in W, not at issue, so a message that arrives while
its merge is in flight is still applied if it arrives before W. In the W cycle
the entry keeps only the bits that arrive in that cycle. If any did, it
returns to ready, else it is freed.

Stage C decides one of these outcomes:

- A snoop of the same set starts in C's cycle. The merge is cancelled and its
  entry returns to ready, as in release 1.0 for the same line. The set alone
  is compared, because the snoop register's address reaches C late.
- Hit in HELD or STASH. The merge goes on to R and W in place and owes
  nothing. A HELD line has ON or SN set, and a STASH line has ON set.
- Hit in EVICT or COPYING. The entry waits.
- Miss. C chooses the way that the fill will use, as below, allocates the
  fetch entry (and the write-back entry for a victim), and the way goes to
  RESERVED or EVICT. An entry with at most two mask bits moves them into the
  fetch entry and retires. If a message for the line arrives in that cycle,
  the entry keeps its bit and stays as a FETCHING entry. An entry with more
  than two bits stays FETCHING, becomes ready when the fill is written, and
  then hits.

A miss takes the lowest INVALID way, else the pseudo-LRU way if it is a
choosable HELD way, else the lowest choosable HELD way. A HELD way is not
choosable while:

- a merge of it is in R, W or a slipped W;
- the snoop register holds a line of the same bank and set, which applies to
  every HELD way of the set, because the snoop's cycle-1 CAM would not see a
  copy-back entry allocated later;
- a fetch whose line is in the set has been written and its CompAck has not
  left, which also applies to every HELD way of the set, so that no
  WriteBackFull overtakes a CompAck;
- it is pinned, because the FETCHING entry that waited for its fill has not
  yet merged (see Way states).

A miss that finds HELD ways but none choosable returns to ready and tries
again, because no later copy-back, fill or CompAck might release it. A miss
that finds no INVALID or HELD way, or no free fetch entry, or for a victim no
free copy-back entry, waits. A waiting entry returns to ready whenever a
copy-back completes, a fill is written or a CompAck leaves. As in release 1.0,
an entry that goes to wait in the cycle of such an event is woken by it too.

Waiting misses form a queue in the order in which they first waited, and an
entry keeps its place when it tries again. While the queue holds a miss, only
the first in it may take a way and a fetch entry in C, and any other miss that
reaches C waits and joins the queue. When a miss leaves the queue, because it
has its fetch entry or a snoop has taken its vectors, the waiting entries are
woken as well, so that the next one tries at once. Without the queue a woken
miss could lose every freed fetch entry to a newer miss that was in C when it
freed. The queue order is held in a matrix of flops, as is the age of ready
entries.

Hazards and how they are closed:

- Two merges for one line are never in a pipeline together, because the
  coalescing buffer holds one entry a line and an entry has one operation in
  flight.
- A merge for a line that C takes as victim cannot be in R or W, because C
  takes only a choosable HELD way. A merge for it that is in T reaches C with
  the way in EVICT and waits.
- A fill is written only into a RESERVED way, and no victim choice takes a
  RESERVED, EVICT, STASH or COPYING way. A second miss in the set can
  therefore never take the way of a fill still on its way.
- A line never leaves without the vectors that waited for its fill in a
  FETCHING entry, because its way stays pinned from the fill write until that
  entry's W.
- A copy-back read never misses a vector of a merge in place, because the
  read is granted only with no merge of its set in C (C has not chosen a way
  yet) and no merge of its way in R, W or a slipped W, and from the grant the
  way is COPYING and later merges wait.
- No T falls between a fill's row read and its write, because the bank takes
  no issue in those cycles. A snoop's tag read can fall there only while the
  fill waits for a copy-back entry, and the fill then writes no earlier than
  the cycle after it, with its row read again.

Fetches, fills and copy-backs
=============================

Fetch table and parking
-----------------------

The fetch table has 40 entries. An entry holds the line address, the
reserved way, an evicting flag (the way's old line still has its copy-back
pending), up to two parked vector numbers and their count, the DBID of the
CompData and a state (request, sent, writing, CompAck waiting). Its TxnID is
``{2'b00, index}``, and its ReadUnique has ExpCompAck set. C takes the lowest
free entry. ReadUnique requests leave in round-robin order of index: a pick
register holds the next entry, loaded from the waiting entries and the one
allocated in that cycle, the first above the last pick, else the lowest.

A message that finds no coalescing entry for its line but finds an open fetch
entry for it parks its vector there while there is room. A vector already
parked takes no room. A message that finds no room takes a coalescing entry
in the FETCHING state, and later messages for the line join that entry.

Parking closes when the fill writer picks the line, a cycle or more before
the fill's row read. The tag macro has no write mask, so the fill write is a
read-modify-write of the tag row, and the parked vectors are ORed into the
line at the row read. A message for a picked line finds no room and takes a
FETCHING coalescing entry, which the fill's write makes ready. A message that
arrives after the row read finds the fetch entry writing and takes a ready
coalescing entry. Its T comes after the tag write, since the bank takes no
issue while its fill write is in progress, so it hits. The change was first
planned to close parking in the fill's write cycle, and then at the row read.
Closing it at the pick keeps the parking decision on registers, because
whether the row read happens in a cycle depends on the copy-back table's room.

CompAck is sent after the fill's tag write, in round-robin order of index
when several wait, and the fetch entry is then freed.

Fill buffer and fill writer
---------------------------

CompData arrives as two beats (DataID 0 and 2), which must be consecutive
DAT-in flits, into one of ``FILL_LINES`` lines of the fill buffer. A line is
complete when both beats are in. The DAT-in credits are two a line.

One fill writer serves both banks. It takes the oldest complete line whose
fetch is not evicting and whose bank has its tag port free, and writes it
outside the merge pipeline and without an issue slot, in two cycles:

1. Row read. The bank's tag port must be free (no T, no snoop start), and
   the bank must have no fill in the write register and no pinned way. The
   tag row is read, and the line, with its parked vectors ORed into PIR and
   ON set when due, goes to the fill write register beside the banks. The
   fill buffer line is freed and its credits are granted again. The bank
   takes no issue from this cycle until the write, and starts no snoop
   unless the fill waits for a copy-back entry.
2. Write. In the first cycle from the next on in which the bank's data port
   is free (no merge R, W or slipped W, no snoop read) and, for a fill that
   owes a stash, a copy-back entry is free, the tag row with the new way's
   word and all eight slices are written. The tag row is read again in every
   cycle of waiting, and the write takes the row read in the cycle before.
   The way becomes HELD or STASH, and it is pinned if a FETCHING coalescing
   entry of the line waits (see Way states). That entry becomes ready ahead
   of the bank's other entries, and CompAck is queued.

ON is due when the line has ON and SN clear and a vector waits for it, either
parked in the fetch entry or in a coalescing entry of the line in the FETCHING
state. The fill then owes a stash, and a stash entry is allocated in the
copy-back table at the write. A fill that owes a stash and finds the table
full waits in the write register, and its bank takes no issue meanwhile.
Copy-back reads and snoops of that bank are not held off by such a fill,
because only a finished copy-back frees an entry and a copy-back may wait
behind a snoop for DAT out. The fill writes no earlier than the cycle after a
snoop's tag read, once its own row has been read again.

The writer holds one fill between its two cycles. The row read of the next
fill may fall in the cycle of the previous fill's write if it is for the
other bank, and no row read happens while a fill waits to be written.

A fill whose fetch is evicting waits in the fill buffer until its way is
RESERVED. Snoops of a bank wait while its fill write is in progress.

Copy-back table
---------------

The copy-back table has 40 entries and replaces the stash and write-back
buffers of release 1.0. An entry holds its kind (write-back or stash), the
line address, the way, the core (NDST) and NV of a stash, the DBID of the
CompDBIDResp, for a write-back the fetch that waits for the way, and the
flags request pending, DBID valid, notification pending, notification
accepted, snooped and granted. Its TxnID is ``{2'b01, index}`` for a
write-back and ``{2'b10, index}`` for a stash.

Stage C allocates a write-back entry for a victim, and takes the lowest free
entry. A fill that owes a stash allocates a stash entry at its write, and
takes the highest free entry, so both can allocate in one cycle. While a
stash fill waits in the write register, C leaves one entry free for it.
Copy-back entries come from these two places only. Both rooms are counted a
cycle ahead from the entries left free after that cycle's allocations, so an
entry freed by a finished copy-back counts a cycle later. C's entry is written
into the table a cycle after C, from registers. The WriteBackFull register
holds the picked entry's index, and the address, kind and core are read out
of the table in the next cycle. WriteBackFull requests leave in round-robin
order of table index, starting after the entry whose request was loaded
last, with StashNIDValid set and StashNID the core for a stash.
Notifications of stash entries are offered after the snoop's priority slot,
in round-robin order of table index starting after the last one loaded from
the queue. A waiting request or notification is therefore passed by at most
39 others of its kind, besides the notifications of the priority slot.

A copy-back is ready when its CompDBIDResp has arrived and, for a stash, its
notification has been accepted. Each bank has one candidate register, loaded
with a ready copy-back of that bank, write-backs ahead of stashes and each
kind in round-robin order of table index, starting after the entry of that
kind that the register loaded last. The next candidate is picked a cycle
ahead and picked again in every cycle until the register loads it, so a
copy-back that has become ready meanwhile is not passed over. A candidate
stays in its register until it is granted. A candidate can take its bank's
data port when:

- the port is free in that cycle (no merge R, W or slipped W, no snoop read,
  no fill write that is able to go), and
- no merge of its set is in C and no merge of its way is in R, W or a slipped
  W, and
- its way is not pinned.

A read is granted to whichever bank's candidate can take its port, in turn
when both can, and only when the copy-back register stage will be free for
it. That allows one read every two cycles, which is the rate of DAT out. From
the grant the way is COPYING, so C makes later merges for it wait. A
candidate that was refused its data port holds its bank's issue from its next
try, so the pipeline drains and the read follows within a few cycles. A
candidate of a pinned way does not hold the issue, because it waits for the
pinned entry's merge.

The read's 512 bits go through the copy-back register stage to the DAT out
staging register near the north edge, and leave as two CopyBackWrData beats,
DataID 0 first, with resp UD_PD and all byte enables. An entry marked snooped
needs no data port. It reads nothing and sends both beats with resp I and no
byte enables, as in release 1.0. After the second beat the entry is freed,
the way becomes INVALID (stash) or RESERVED (write-back), and the waiting
fetch's evicting flag clears.

Rates and port budget
=====================

Per bank, one stash every four cycles uses the data port twice, once for the
fill write and once for the copy-back read. A dirty victim adds one read, and
every victim is dirty. Merges to held lines share the remaining cycles
through the existing reservation, and snoop reads keep their priority over
merges, fill writes and copy-back reads. The fill's row read uses the tag port
once a fill, beside the T of merges and the snoop's tag access.

At 500 stashes a kilocycle REQ carries one ReadUnique and one WriteBackFull a
stash, DAT out two beats a stash and DAT in two beats a fill, so all three
are busy in every cycle. REQ alternates between fetches and copy-backs when
both wait. A fill takes two cycles in the writer, and since the next row read
can fall in the cycle of a write to the other bank, the writer starts a fill
every two cycles at this rate when fills alternate between the banks, with
room to catch up after a wait for the data port.

Stash fills take no issue slot, so a stash costs the merge pipeline nothing
beyond the miss in C.

Collisions in the bank
======================

Where two operations meet on one line, one way or one port, the outcome is as
below. Port-level outcomes are in the interface specification.

.. list-table:: Merges
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - merge for a STASH line before its copy-back read grant
     - applied in place, owes nothing. The grant waits until the merge has
       left W (a slipped W included), so the copy-back carries the vector.
   * - merge for a STASH line in the grant cycle or after
     - its C finds COPYING and it waits, then misses after the second beat
       and fetches the line again.
   * - merge whose C falls in the cycle of a grant for another way of the
       set
     - no effect on either. The grant rule looks only at the granted way.
   * - merge for an EVICT or COPYING line
     - waits until the copy-back's second beat, when the way becomes
       RESERVED for the other line, then misses and fetches again.
   * - merge for a HELD or STASH line
     - applied in place, owes nothing.
   * - merge for a HELD line that C of a miss takes as victim in the same
       bank
     - not possible in R or W (only a choosable way is taken). A merge in T
       reaches C with the way in EVICT and waits.
   * - merge for a line whose fill write is in progress
     - not issued. The bank takes no issue from the row read until the
       write, and the merge then hits.

.. list-table:: Fills
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - message for the line before its fill's row read
     - parked in the fetch entry while there is room, else kept in a
       FETCHING coalescing entry that becomes ready at the write, goes ahead
       of the bank's other entries and hits. The way stays pinned until its W.
   * - message for the line in the row read cycle or later
     - takes a ready coalescing entry, whose T comes after the tag write.
   * - fill write and a merge R, W or slipped W in one bank
     - the write waits for the first cycle with the data port free. The row
       read has already stopped new issues, so the wait is short.
   * - fill write and a snoop read in one bank
     - the snoop read goes first. A snoop that arrives while the fill write
       is in progress waits for it (contended).
   * - fill write and a copy-back read in one bank
     - the fill write goes first. The copy-back read is granted in a later
       cycle. A fill that waits for a copy-back entry does not hold the read
       off.
   * - fill complete before its victim's copy-back has left
     - waits in the fill buffer, holding its line and credits, until the way
       is RESERVED. Other complete fills are written meanwhile.
   * - fill that owes a stash with the copy-back table full
     - waits in the fill write register until a copy-back completes, with
       its bank taking no issue. Snoops of the bank still start. The writer
       reads no further row meanwhile, so later fills wait in the fill
       buffer.
   * - fill written in a set while a miss of that set is in C
     - the set's HELD ways are not choosable until the fill's CompAck has
       left. The miss takes an INVALID way, or returns to ready and tries
       again.
   * - two fills for one bank
     - written one at a time by the one fill writer. The second row read
       waits while the first fill's way is pinned.

.. list-table:: Copy-back reads
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - candidate with a merge of its set in C, or of its way in R, W or a
       slipped W
     - not granted. From its next try the candidate holds its bank's issue,
       so the merge drains and the read follows.
   * - candidate of a pinned STASH way
     - not granted, and it does not hold its bank's issue. It is granted
       after the pinned entry's W.
   * - two ready copy-backs of one bank
     - a write-back before a stash, and within a kind the first in
       round-robin order after the last one loaded. A candidate already in
       the register is not displaced.
   * - candidates in both banks
     - granted in turn when both can take their ports, at most one read
       every two cycles.
   * - copy-back read and a snoop of its line
     - never meet. The read waits for CompDBIDResp, and the home sends no
       snoop of the line between CompDBIDResp and the copy-back data.

.. list-table:: Snoops and victim choice
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - snoop for a HELD line
     - answered from the macros, way INVALID in cycle 3.
   * - snoop for a STASH line
     - answered from the macros, after the stash's notification if that was
       not yet accepted (priority slot), way COPYING, entry snooped,
       copy-back sent with resp I and the way INVALID after its second beat.
   * - snoop for an EVICT line
     - answered from the macros, way COPYING, entry snooped, copy-back sent
       with resp I and the way RESERVED after its second beat, when the
       waiting fill may be written.
   * - snoop for a COPYING, RESERVED or INVALID line
     - misses and answers SnpResp_I. Parked vectors and FETCHING entries of
       a line being fetched stay.
   * - snoop with a merge pending for a HELD, STASH or EVICT line
     - the merge is ORed into the response and the entry retires. It owes
       nothing, since the line has ON or SN set.
   * - miss in C while the snoop register holds a line of the same set
     - the set's HELD ways are not choosable. The miss takes an INVALID way,
       or returns to ready and tries again.
   * - snoop reaching the snoop register in the cycle after C chose its line
       as a victim
     - C's copy-back entry is written into the table a cycle after C, so the
       snoop's cycle-1 CAM would miss it. The snoop starts a cycle later and
       finds the entry, which it marks snooped.
   * - miss in a set with HELD ways but none choosable
     - the entry returns to ready and tries again.
   * - miss in a set with no INVALID or HELD way, or with no free fetch
       entry, or with a victim and no free copy-back entry
     - the entry waits in the coalescing buffer and is woken by the next
       copy-back completion, fill write, CompAck or departure from the queue
       of waiting misses. Only the first miss of that queue allocates.
   * - victim choice and a way whose copy-back has just completed
     - a write-back's way goes to RESERVED, never INVALID, so it is not
       taken. A stash's way goes to INVALID and may then be taken.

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
       on only if no fill write is in progress in its bank and no victim of
       its bank waits in the copy-back table's allocation registers. A snoop
       that waits for a fill starts in the cycle after the write, ahead of
       the writer's next row read in that bank
   * - 1
     - snoop register holds the line and its bank; the coalescing buffer
       issues nothing for that line and the bank's I starts nothing; set
       index to the bank's tag macro (a T of the bank in this cycle is
       cancelled, gives back its data port booking and its entry returns to
       ready); a merge for a line of the same set in C is cancelled the same way; the data
       port is reserved for cycle 3 and a W already booked there slips to
       cycle 4; CAM against the coalescing entries, the copy-back entries not
       yet snooped or granted, and the fill buffer, registered
   * - 2
     - tag read and 4-way compare with the way states (HELD, STASH and EVICT
       hit); source decided and registered (macros at a way, or none); a
       pending notification of the stash entry of the line is loaded into
       the notification output register if it is free, and is otherwise the
       next one offered, ahead of the queue
   * - 3
     - HELD way to INVALID, STASH or EVICT way to COPYING and its copy-back
       entry marked snooped; data macros read at (set, way); the coalescing
       entry of the line, if it is not FETCHING, has its mask captured into
       the snoop mask register and retires (it keeps bits that arrive in
       this cycle, as in W); an owed notification is on ``ntf_valid``; a
       dataless SnpResp_I is loaded into the RSP-out register
   * - 4
     - line read from the macros, the snoop mask ORed into PIR, beat 0
       loaded into the DAT-out register, beat 1 into the snoop beat register;
       SnpResp_I at the RSP-out port
   * - 5
     - SnpRespData_I_PD beat 0 at the DAT-out port; beat 1 loaded
   * - 6
     - beat 1 at the port; the snoop register is cleared

The snoop's data read in cycle 3 takes the data port ahead of a W, which
slips one cycle and writes from the holding register, and ahead of a fill
write or a copy-back read. A merge in R in cycle 1 for the snooped line
writes in cycle 2, before the snoop reads, so the response holds it. Later
operations for the line are blocked from issue by the snoop register.

A notification already on ``ntf_valid`` is never withdrawn. A snoop with a
notification owed sends its data only once that notification has been
accepted. A snoop that waits in cycle 4 keeps both beats of the line in
registers, because the macros' output is valid only in the first cycle after
the read. The DAT-out register is loaded in cycle 4 only if the owed
notification was accepted by the end of cycle 3, which is the case when
``ntf_ready`` was high in cycle 3. An empty output register is not enough,
since it may have been emptied by another stash entry's notification.

Every snoop is answered by giving up the line. SnpRespData carries resp I_PD;
SnpResp carries I. A snoop for a line whose fetch is outstanding (no data
yet) gets SnpResp_I, and its parked vectors and FETCHING entry stay. A snoop
for a line whose CompData is in the fill buffer breaks the CHI rule that home
waits for CompAck. It is answered SnpResp_I and logged as a protocol error,
and the fill carries on as normal.

A snoop that takes a line in STASH or EVICT always comes before that
copy-back's CompDBIDResp, because the home sends no snoop for a line between
CompDBIDResp and the copy-back data. The copy-back read waits for
CompDBIDResp, so it never meets a snoop of its own line. In release 1.0 a
snoop could meet a copy-back whose first beat had already left the stash or
write-back buffer, and either order was allowed. That case no longer arises.

Uncontended latency, port to port, is 5 cycles with data and 4 without. A
snoop is contended when a fill write is in progress in its bank, another snoop
is ahead of it, a notification it owes is not accepted in cycle 3, or the
RSP-out or DAT-out credit or register is not free.

Ordering rules
==============

- A snoop that finds a merge pending for a line that the ISU holds (HELD,
  STASH or EVICT) returns the line with the whole merge applied, and the
  coalescing entry retires. The merge owes nothing, since the line has ON or
  SN set. A merge pending for a line that is still being fetched does not
  retire.
- A notification owed by the snooped line's stash entry is sent to the core
  held before the snoop, ahead of the notification queue, and the snoop
  response waits until it is accepted.
  After the response leaves, nothing further goes to that line's old core:
  the stash entry's copy-back data then carries resp I, and home must neither
  write nor stash data with resp I.
- Other notifications wait only for ``ntf_ready``, never for a stash's
  completion. The copy-back data waits for its notification.
- A copy-back read is granted only after CompDBIDResp, with no merge of its
  set in C and no merge of its way in R, W or a slipped W. The home sends no
  snoop of the line between CompDBIDResp and the copy-back data.
- No ReadUnique leaves for a line while its WriteBackFull is outstanding,
  because merges for an EVICT or COPYING line wait until the copy-back's
  second beat.
- The fill buffer is in the snoop CAM, and CompAck is sent only after the
  fill's tag write. No victim is taken in a set while a CompAck of that set
  waits, so a WriteBackFull never overtakes the CompAck of its line.
- A CHI response whose TxnID is not outstanding is dropped and logged in the
  error log.
- DAT out serves snoop data first, then copy-back data in the order of its
  reads.
  REQ out alternates between ReadUnique and WriteBackFull when both wait.
  ReadUnique requests, CompAcks, WriteBackFull requests, notifications and
  each kind of copy-back data leave in round-robin order of table index, not
  in allocation order, so none waits for more than 39 others of its kind.

Protocol model
--------------

Two Murphi models are checked with ``make model``: one of the messages
between the ISU, the home and two cores, and one of the bank and snoop
pipelines cycle by cycle. What they found and what had to be decided is
recorded in the section below, and each counterexample is a testbench run.

The models, sizes, run times and findings below are those of release 1.0.
For release 1.1 both models take the way states, the fill writer, parking and
the copy-back table. Their sizes, runs and findings are recorded in the model
results (``model/murphi/results.rst``). They found four faults in the first
text of the change, and the RTL closes each of them:

- A message that arrives in the cycle in which its entry misses in C and moves
  its bits to the fetch entry is kept, and the entry stays FETCHING.
- A fill of a line with ON and SN clear owes a stash when a vector waits for
  it in a FETCHING entry as well as when one is parked.
- A miss in C never takes a HELD way of the set that the snoop register
  names. The models closed this case by having the snoop find the copy-back
  entry again from its tag compare, and the RTL closes it in C instead.
- A miss whose HELD ways are none choosable returns to ready and tries again
  instead of waiting.

Both models close parking when the fill writer picks the line, with the pick
as a step of its own ahead of the row read. In the pipeline model the pick is
a register, the row read can wait any number of cycles after it, and the pick
can move to another complete line, which opens that entry again. The message
model has a single park slot, and there the pick changes no outcome. The
pipeline model writes C's copy-back entry from the allocation registers a
cycle after C and holds a snoop's start while a victim waits there. Without
the hold it finds a copy-back read of a way that the snoop has already taken.
Its victim rule counts the snoop register from the cycle after the flit is at
the port, as the RTL does. Counted from the port cycle, as the model first
did, the rule hid this case.

The models also let a stash fill start its row read only with a copy-back
entry free. The RTL instead holds such a fill in the write register, which
keeps the bank's issue and snoops stopped until an entry is free.

The five rules that the pipeline model of release 1.0 found carry over as
follows.

.. list-table::
   :header-rows: 1

   * - rule of release 1.0
     - in release 1.1
   * - ``ISSUE_HOLD_IN_SNOOP_CYCLE_1``
     - kept
   * - ``TAG_PORT_HOLD``
     - becomes the bank's issue hold from a fill's row read to its write
   * - ``FILL_KEEPS_ARRIVALS``
     - becomes parking closing at the fill writer's pick, with later
       arrivals taking a FETCHING or ready entry that hits after the write
   * - ``WAKE_ENTERING_WAIT``
     - kept, for copy-back completions, fill writes and CompAcks
   * - ``DATA_WAITS_FOR_ACCEPTANCE``
     - kept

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
  CompDBIDResp for another line. In release 1.1 the fill waits for the
  copy-back of its evicting way instead, and the rule stands.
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

Verification
============

The testbench and its runs are described in the verification document.
Release 1.1 keeps every run and target of release 1.0 and adds the cases and
windows below. The cases form a new run, ``+test=way_states``, and the two
full tables are checked by ``+test=limits``. Each case is swept over its
timing a cycle at a time and ends with the reference model's usual check that
no vector is lost, no notification is unsent and memory equals its
prediction.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - case
     - stimulus
     - check
   * - ``case_snoop_evicting``
     - a set of four held lines and a miss that evicts way 0, with the
       victim's CompDBIDResp held; a snoop of the victim 1 to 9 cycles after
       its WriteBackFull, and a message for it half way between
     - SnpRespData_I_PD with the merge applied; the write-back's
       CopyBackWrData carries resp I and no byte enables; CompAck of the
       waiting fill only after that copy-back's second beat
   * - ``case_snoop_stash_pending``
     - a snoop for a line in STASH 2 to 8 cycles after its WriteBackFull,
       with its CompDBIDResp held, a message one cycle before the snoop, and
       ``ntf_ready`` high or low
     - one notification to the core of the line, accepted before the
       response data; the stash's CopyBackWrData carries resp I; the next
       message fetches the line once and nothing more goes to the old core
   * - ``case_merge_at_grant`` (R2)
     - three held lines and a STASH line in one set, its notification
       accepted; a message for the STASH line from 6 cycles before its
       CompDBIDResp to 8 after
     - each vector is in the stashed line or in the line fetched again after
       the second beat, with some of each over the sweep; one notification;
       a new line of the set takes the freed way
   * - ``case_message_at_fill`` (R3)
     - a message for a line from 4 cycles before the second CompData beat of
       its fetch to 8 after, for a stash line with one vector parked, a
       stash line with two parked, and an install
     - each vector is in the written line, by parking, by a FETCHING entry
       or by a merge that hits after the write; one notification for a stash
       line; an installed line is not fetched again
   * - ``case_victim_before_fill`` (R4)
     - a set of four held lines, a miss whose fill is held, and a second miss
       in the set from 4 cycles before the victim's CompDBIDResp to 8 after;
       the first fill comes with the second ReadUnique or after its CompAck
     - the second miss evicts exactly one other held line and never takes
       the first miss's way; both fills land and hit
   * - ``case_fill_before_victim``
     - a miss that evicts way 0, with the victim's CompDBIDResp from 1 cycle
       before the fill's second CompData beat to 10 cycles after it, and
       messages for both lines meanwhile
     - the fill waits and its CompAck follows the victim's second beat; the
       victim's copy-back carries resp UD_PD and every vector merged before
       its read; no vector is lost
   * - ``case_set_without_way``
     - a miss in a set whose ways are four STASH lines, or two STASH lines, a
       RESERVED way and an EVICT way, with their home responses held
     - no ReadUnique for 80 cycles; the miss fetches once the first stash's
       copy-back completes, and then completes
   * - ``case_snoop_of_other_set``
     - a miss in an empty set, and a snoop of a held line of another set of
       the same bank 1 to 12 cycles after the message
     - the ReadUnique leaves in the cycle that it leaves without a snoop, but
       at the two offsets whose snoop meets the miss's issue or T stage

``+test=limits`` fills the fetch table with 40 ReadUnique held at the home,
and the next ReadUnique leaves only after the first CompAck. It fills the
copy-back table with 40 stashes whose notifications are held, and again with
32 stashes and 8 write-backs whose CompDBIDResp is held. It checks that the
block grants 8 DAT-in credits, and that with a fill waiting for its victim in
each of the four fill buffer lines the home holds the next CompData.

The workload run measures four stash windows, each on distinct lines with ON
and SN clear.

.. list-table::
   :header-rows: 1

   * - window
     - home round trips
     - figure
     - target
   * - stash
     - 4 cycles to the first CompData beat, 3 to CompDBIDResp
     - ``stashes_per_kcycle``
     - at least 500
   * - mixed
     - as above
     - ``stashes_mixed_per_kcycle``
     - none
   * - long-trip stash
     - 60 cycles for both
     - ``stashes_long_trip_per_kcycle``
     - at least 500 (no target in release 1.0)
   * - long-trip mixed
     - 60 cycles for both
     - ``stashes_mixed_long_trip_per_kcycle``
     - none

In the stash windows DAT out carries only stashes, and the mixed windows use
the mixed traffic of release 1.0. A line that waits for its stash copy-back
now takes a way, so before the long-trip window the bench takes back the
lines held from the earlier windows. Otherwise a stash line could evict one,
and DAT out would carry write-back data. In the long-trip windows the bench
keeps messages for new lines waiting from before the window opens until it
closes, and opens the window only after the first round trips have ended, so
the figure is the steady rate and not the ramp. The workload run fails when
the long-trip stash window falls below 500.

CHI link layer
==============

The six channels use link credits. The ISU counts the credits that it has
received on REQ, RSP out and DAT out and spends one a flit. It grants credits
on SNP (2), RSP in (4) and DAT in (two a fill buffer line, 8 with
``FILL_LINES`` at 4), one a cycle, up to what it can hold.

A reset of the ISU alone loses its lines and outstanding transactions, so the
links use the activation handshake. After reset the ISU raises
``link_tx_activereq`` and keeps it high. Credits on the transmit channels
count only once ``link_tx_activeack`` is high. On the receive side the ISU
answers ``link_rx_activereq`` with ``link_rx_activeack`` and only then grants
credits. When the mesh drops ``link_rx_activereq`` the ISU grants no credit
after the cycle that follows the drop, counts the credits returned
(LCrdReturn flits, opcode 0), and drops ``link_rx_activeack`` once all are
back. The mesh stop's link and the home's
state for this requester must be reset with ``rst_n``.

A TxnID carries the kind in bits 7:6 (00 fetch, 01 write-back, 10 stash) and
the table index in bits 5:0. Up to 40 ReadUnique and 40 WriteBackFull are
outstanding. Release 1.0 put the kind in bits 7:4 and the entry in bits 3:0,
which left room for only 16 entries a kind.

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
masks, fill buffer, fill write register, copy-back register stage and DAT out
staging register). In release 1.0, whose stash and write-back buffers were
the widest of them, six registers in seven sat behind one of the 62 inferred
gates (r23).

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

- In release 1.0 (r23) the 13,160 scan flops form 16 chains of 822 or 823
  flops. Release 1.1 has more flops, and its chains are cut in the same way
  from its own netlist. The flops of one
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
period with ``set_false_path -hold`` through the sensor pin, because the
synchronizer or the qualifying enable makes the capture safe and only the wire
delay needs a bound. ``alarm`` is asynchronous, and its arc from ``clk`` in the
sensor's Liberty is there only so that the bound has a start point at the pin.
The synchronous clear of each synchronizer stage keeps its setup and hold
checks.

The code and alarm are readable in registers and forwarded on
``pmc_temp_code``, ``pmc_temp_valid`` and ``pmc_alarm``, registered on
``clk``.

Floorplan
=========

.. code-block:: text

    north:      DAT in, REQ, RSP in     | SNP, RSP out, clk |     DAT out
    +-------+------+---------------------------------------------+------+--------+
    |       | TAG0 | CHI link, fetch table, fill buffer, snoop,  | TAG1 |        |
    |ingress|  MY  | copy-back table, DAT out staging and mux    |  R0  |regs,   |
    |queue, |      |                                             |      |sensor  |
    |coales-+------+---------------------------------------------+------+if,     |
    |cing   | 0 |ch| 1   0 |ch| 1   0 |ch| 1   0 |ch| 1   data macros   |pmc     |
    |buffer | 0 |  | 1   0 |  | 1   0 |  | 1   0 |  | 1   (bank 0 or 1) |[sensor]|
    +-------+---------------------------------------------------------------+--------+
    south: reset, test          (covered by data macros)           AXI, ntf, reg_clken

The core area is (standard-cell area + macro area) / 0.54 at an aspect ratio
of 2:1, taken from the frozen netlist after the scan flops have replaced the
plain ones. In release 1.0 its 9,025 um2 of cells and 14,468 um2 of macros and
sensor need 43,506 um2 at 54%. At 2:1 that is a core height of 147.5 um,
rounded up to 149.04 um, and at that height a width of 291.9 um, rounded up to
293.76 um, since each edge is a whole number of 2.16 um steps that hold rows,
sites and the M1, M4 and M5 pitches. The die adds one step on each side, which
gives 298.08 x 153.36 um (45,713.5 um2). The outline is frozen with the RTL,
so the floorplan script takes these sizes as numbers and reports the
utilization that results (53.7% in r23), which ``make check-floorplan`` holds
to the 54% start within two points.

Release 1.1 keeps the 2:1 shape and this floorplan, with the copy-back table,
its register stage and the DAT out staging register in the north band where
the stash and write-back buffers stood. Its netlist is larger than that of
release 1.0 (see Sizes), so its outline is derived again in the same way, at
54%, from the 1.1 netlist. The first 1.1 outline (core 324.00 x 164.16 um)
came from the trial netlist of r24, and the frozen netlist read 55.2% on it,
so the outline was derived again from the frozen netlist with the synthesis of
commit ``8b817b1``. After the scan flops are swapped in, that netlist has
14,930 um2 of cells, and with 14,468 um2 of macros and sensor the core needs
(14,930 + 14,468) / 0.54 = 54,441 um2. At 2:1 the height is 165.0 um, rounded
up to 166.32 um, and at that height the width is 327.3 um, rounded up to
328.32 um. The die is 332.64 x 170.64 um (56,761.7 um2), at 53.8% starting
utilization (``make floorplan``, r38). The west region widens to 90.72 um and
the strip under the tags to 35.42 um, because the banks keep their place
against the sensor. The other sizes and figures in this
section are those of release 1.0.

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
- The DAT-in pins keep to the north edge west of tag 0, and the REQ and
  RSP-in pins share the north-west span up to the middle pairs. Every DAT-in
  flit input has an input buffer and a chain of hold buffers at its pin, and
  its capture registers follow the pins. Left free to take the whole span, the
  pins stood over tag 0 and its pin edge, and those cells filled the rows in
  front of the tag's pins, where the detailed router then stalled (r46).
- Standard cells keep 5 um from each tag's pin edge, along the tag's height.
  The read data pins take every M4 track of the lowest 12.3 um of the edge,
  and the write data pins every track of another 12.3 um, so each route
  leaves on its own track and steps to M3 or M5 within a few um. On r46,
  3,844 of the detailed router's 5,383 markers lay within 4 um of tag 0's
  pin edge.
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
       placement parasitics, a clock gate fed from the port through buffers
       whose registers arrive more than 30 ps after the mean takes its clock
       from an earlier tap (three ps for each um of extra wire; up to three
       rounds), each SRAM gets its own buffer on the tap whose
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
