============================
trowbridge-isu design review
============================

Before design work started, the block plan was reviewed by three reviewers who
had no part in writing it. They were given only the requirements and the
plan, and each hunted one kind of failure: ordinary operation (O), limits,
errors and mode changes (L), and budgets (B). They worked concrete cases
through the plan step by step and reported only the faults that they could
show with a failing case. The plan was then fixed.

The fix column gives the fix as the plan now states it. Where the plan went
further than the first fix, that is said too. Bench runs are named by their
plusargs. Every counterexample that the Murphi models of ``make model`` found
is also replayed on the RTL by ``+test=model_cases``.

Every bench run and ``make model`` named in the two tables of release 1.0
has been run and passes. The runs that need a routed block were made on the
run of record, r23 (``make signoff`` from a fresh clone of commit
``a9c0a5d``), and pass: ``signoff`` ir
(0.91% on VDD and 1.46% on VSS), the check of the drop at the sensor's supply
pins (0.37% and 0.33%), and the scan shift simulation through all 16 chains.
The placement and hold repair figures are in the run records r08, r15 and
r23.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A merge sets ON and queues a stash of line A while the bank keeps A. A
       later vector lands only in the kept copy, the core clears ON in the
       stashed copy, and A's later write-back restores the old ON and PIR
       over it.
     - high
     - A stash is the line's copy-back, so the ISU keeps no copy of a stashed
       line. The plan refines this: only a fill can owe a stash, and a fill
       with ON and SN clear goes straight to the stash buffer and is never
       installed. Hit merges therefore never owe a stash. Messages for the
       line wait until the copy-back completes and then fetch it again.
     - ``+test=ordering``, ``make model``
   * - O2
     - A line filled clean takes merges into PIR but stays clean in its tag.
       Evicting it drops it, and a snoop answers SnpResp_I, so the vectors
       are lost.
     - high
     - There is no clean state. Every installed line is unique and dirty.
     - ``+test=ordering`` (merges then eviction, merges then snoop, memory
       image checked)
   * - O3
     - A stash's WriteBackFull is out and its data is not, when the home
       orders a hypervisor's ReadUnique first and snoops the ISU. The snoop
       response waits for the notification, which waits for the stash's
       completion, which waits for the snoop.
     - high
     - A snoop that finds the line in the stash or write-back buffer is
       answered from the buffer, and the copy-back data then carries resp I,
       which the home neither writes nor stashes. Notifications never wait
       for a stash to complete. The plan makes the copy-back data wait for
       its notification instead.
     - ``+test=ordering`` (snoop between a stash's REQ and its data),
       ``make model``
   * - O4
     - A merge starts T in the cycle in which the snoop arrives. The snoop's
       cycle-1 CAM misses the merge, whose W wants the data port in the cycle
       the snoop reads, so the snoop takes 6 cycles or the merge writes a
       line that has been given up.
     - high
     - A snoop register per bank holds the line from cycle 1, and the
       coalescing buffer sends nothing for that line meanwhile. The plan
       cancels a T of the bank and a C of the same line in cycle 1,
       returning their entries to ready, lets a merge
       already in R write in cycle 2 before the snoop reads, and slips a W
       booked for cycle 3 to cycle 4 from the holding register.
     - ``make model`` (pipeline model), ``+test=snoop`` at full merge rate
   * - O5
     - A merge folded into a snoop response ORs only its mask, leaving ON
       clear though a notification went out. Taking the notification
       decision from the data read pushes SnpRespData to cycle 6.
     - medium
     - Tag words carry NDST, NV, ON and SN, so every decision comes from the
       cycle-2 tag read. In the plan ON is never due in a snoop response,
       because a held line always has ON or SN set, and the only notification
       that a snoop can owe is that of the stash entry holding the line.
     - ``+test=snoop`` (pending merge, ``snoop_latency_cycles`` at most 5)
   * - L1
     - The snoop response waits for the notification, and the notification
       waits for the stash's completion, so the first stash of every line
       deadlocks against its snoop. One long low ``ntf_ready`` also holds
       every later snoop and the SNP credits.
     - high
     - As O1 and O3. Only a notification owed to the snooped line goes
       through the one-entry priority slot, and the integration notes bound
       how long ``ntf_ready`` may stay low.
     - ``+test=ordering`` (``ntf_ready`` held low during snoops),
       ``+test=limits``, ``make model``
   * - L2
     - A snoop finds a merge pending for a freshly filled clean line,
       answers SnpResp_I without data and retires the entry, so its vectors
       are lost.
     - high
     - No clean state, as O2. A merge pending for a held line always takes
       the data path and retires into the response. An entry whose line is
       still being fetched stays, and the snoop gets SnpResp_I.
     - ``+test=ordering`` (snoop right after a fill with a pending merge,
       snoop during a fetch)
   * - L3
     - The CAM misses in cycle 1 while a message for the line allocates in
       the same cycle, starts T in cycle 2, hits the tag before it is
       invalidated and writes the line after it was given up.
     - high
     - Snoop register and the hold on the line, as O4. The plan keeps the
       valid bits in flops, clears the hit way's bit in cycle 3, and cancels
       a C of the line in cycle 1.
     - ``make model`` (pipeline model), ``+test=ordering`` (a message to the
       snooped line in each cycle around the snoop)
   * - L4
     - A dirty victim in the write-back buffer is snooped before its
       WriteBackFull completes. The CAM does not cover the buffer, so the
       snoop answers SnpResp_I and the later write-back overwrites the
       guest's update. Fill data held after CompAck has the same hole.
     - high
     - Write-back and fill buffers are in the CAM, a write-back hit is
       answered from the buffer, and its copy-back carries resp I. CompAck
       goes only after the fill's tag write or its move to the stash buffer.
       The plan treats a snoop that finds CompData in the fill buffer as a
       home error, answered SnpResp_I and logged.
     - ``+test=ordering`` (snoop racing a write-back and a fill),
       ``+test=snoop``, ``make model``
   * - L5
     - ``rst_n`` pulses in mid-traffic while the mesh runs on. Credits are
       doubled or lost, CompData of a ReadUnique from before the reset fills
       another line under a reused TxnID, and lines that the ISU held are
       answered SnpResp_I.
     - high
     - The links use the CHI activation handshake, and credits exist only
       while a link is active. A reset of the ISU loses its lines and
       transactions, and the integration notes require the mesh stop's link
       and the home's state for this requester to be reset with ``rst_n``. A
       response whose TxnID is not outstanding is dropped and logged.
     - ``+test=reset``, ``+test=registers``
   * - L6
     - With full scan, the reset synchronizers' flops are in the chains, and
       shifting through them resets the design and clears the chains.
     - low
     - The reset synchronizers are bypassed in ``test_mode``.
     - scan shift simulation
   * - B1
     - Face-to-face macro pairs with 12 um channels leave row segments under
       14 um, which get no taps. The channels then hold no cells, and the
       slice logic and about 8,500 macro hold buffers land 85 to 100 um from
       the macro pins.
     - high
     - Channels are 15 um wide and the tap script checks every row segment.
       The hold buffers (about 8,500, outside the 50,000) are counted in the
       area, and clocking the macros early is the first measure against them.
     - placement run (channel occupancy, taps, ``signoff run --early``)
   * - B2
     - The data macros put 3.1 W/mm2 on the banks. Scaled from the drop known
       for this kit with 50 um bumps, the banks drop about 5.3% against 3%,
       and the sensor's pins about 2.6% against 2%.
     - high
     - The drop is budgeted by region on a stated bump model, with M8 and M9
       widest over the banks, and the sensor gets its own straps and the
       nearest pad. The integration notes give the bump model.
     - ``signoff`` ir on the routed block, the project's check of the drop
       at the sensor's supply pins
   * - B3
     - A snoop that meets a pending merge needs PIR, ON and SN from the data
       read, so the notification and SnpRespData slip to cycle 6 with nothing
       contending.
     - high
     - As O5.
     - ``+test=snoop`` (pending merge)
   * - B4
     - The west region (38 x 86 um) must hold the ingress queue and the
       coalescing buffer, about 15,500 cells, at 68% local density before
       scan and repair, and at 130% with ``COALESCE_ENTRIES`` near 16.
     - medium
     - The west region runs the full height and is about 41 um wide, sized
       from ``COALESCE_ENTRIES`` at about 50% density.
     - placement run (local density map and legalization displacement)
   * - B5
     - Stashes take every DAT-out cycle, so write-back and snoop data push
       the stash rate below one every two cycles in mixed traffic, which
       separate measuring windows would hide.
     - medium
     - DAT out serves snoop data first, then copy-back data in the order of
       its reads, and each bank chooses write-backs before stashes. The
       stash target holds when DAT out carries only stashes, the workload's
       stash window is built to that condition, and a mixed figure is
       reported beside it.
     - ``+test=workload`` (``stashes_per_kcycle`` and
       ``stashes_mixed_per_kcycle``)

Later findings
==============

Reading the fixed plan turned up five more cases. They were worked through
the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix or status
     - covered by
   * - P1
     - A second merge close behind one that owes a stash writes the line
       after the first has given it up.
     - high
     - Closed by the plan's refinement. Only fills owe stashes, a stash fill
       never installs the line, and a line has one coalescing entry with at
       most one operation in flight, so no second merge can reach it.
     - ``make model`` (pipeline model), ``+test=ordering``,
       ``+test=model_cases`` (a message in the cycle of the stash move)
   * - P2
     - A stash completes while its notification still waits behind a low
       ``ntf_ready``. The home then serves a guest that changes NDST, and the
       queued notification reaches the old core afterwards.
     - high
     - Fixed. The copy-back data waits until the notification has been
       accepted, so the line is still in the stash buffer when the guest's
       snoop comes. The snoop finds it there and its response waits for that
       notification.
     - ``+test=ordering`` (queued notification, stash in progress and a
       destination change), ``make model``
   * - P3
     - Eight fetches and eight waiting entries cannot sustain one stash every
       two cycles with a realistic mesh round trip. At 60 cycles a stash
       entry lives about 64 cycles, so six entries give about one stash every
       11 cycles, and eight fetches about one every 8.
     - medium
     - Open. The rate holds only for the home round trips stated in the
       integration notes. A 60-cycle round trip needs the mask parked in the
       fetch table at the miss, so that the coalescing entry is freed, and
       about 32 fetch table and 32 stash buffer entries.
     - ``+test=workload`` at the stated round trips (500 a kilocycle), and
       its window with 60-cycle round trips, ``stashes_long_trip_per_kcycle``
       95 in r23, limited by the six stash entries
   * - P4
     - A line is evicted while merges for it are in flight. A message for the
       victim arrives while its WriteBackFull is outstanding, or a merge to
       it is in C or W while an install fill of the same set chooses it as
       victim. A merge that wrote the write-back buffer, fetched the line
       before its copy-back completed or retired before the victim read
       would lose a vector or give the home stale data.
     - high
     - Closed by the plan's pipeline and wait rules. The fill's C clears the
       victim's valid flop, so a later merge misses and waits while the line
       is in the fill's R or W stage or in the write-back buffer, and every
       buffer free wakes it, also in the cycle in which it goes to wait. The
       victim is read in the fill's R, after the W of any merge ahead of it.
       In the runs the written-back data held every vector merged before
       the victim read, the waiting merge fetched the line again only after
       the second copy-back beat, and a snoop of the victim in the buffer
       took the waiting merge into its data. The plan does not say whether a
       C sees the pseudo-LRU update of a W in the same cycle. The RTL uses
       the tree from before that W, and the bench accepts either victim.
     - ``+test=model_cases`` (``case_write_back_merge``,
       ``case_victim_merge``)
   * - P5
     - A tag row is written for one way over newer tags of the other ways. A
       snoop invalidates a way while an install fill of the same set writes
       the row, or a stash gives up its line after a snoop has changed
       another way of the set. A row written from an old read would bring
       the snooped line back, and merges would go to a line already given
       up.
     - high
     - Closed by the plan's memory rules. The valid bits are kept in flops
       and the macro's valid field is only written as one at a fill, so a
       snoop never writes the row, and a stale tag that a fill writes back
       has its flop clear. Only fills write the tag word, one install fill
       at a time in a bank. No stash writes a tag or a valid flop, because
       only a fill can owe a stash and a stash fill is never installed. In
       the runs the snooped line missed and refilled its own way without a
       write-back, every other line hit, and snoops found exactly the lines
       that the plan leaves in the set. The fill's C never fell within the
       snoop's cycles 1 to 6, because the RTL offers no install fill to a
       bank while a snoop of that bank is in progress, which is stricter
       than the plan.
     - ``+test=model_cases`` (``case_snoop_and_install``,
       ``case_snoop_and_stash``)

P4 and P5 were run on the frozen RTL with ``signoff run --only bench``. All
nine runs pass, and ``+test=model_cases`` simulates 35 us in under a
second. Each new case was also seen to fail on a copy of the RTL with one
deliberate fault, which is not kept in the repository:

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - failing case and check
   * - the write-back buffer keeps the victim with PIR cleared
     - ``case_write_back_merge``, the line given back lacks vector 1
   * - a merge's W is dropped when an install fill is in C
     - ``case_victim_merge``, the merged vector is neither in the
       written-back data nor fetched again
   * - a fill's row write also sets the valid flops of the ways whose row
       word is valid
     - ``case_snoop_and_install``, the snooped line merges without a fetch
   * - a stash move sets the valid flops of every way ever filled in its set
     - ``case_snoop_and_stash``, the snooped line merges without a fetch

Release 1.1 change
==================

Release 1.1 answers P3. It sends one stash every two cycles with 60-cycle home
round trips, keeps lines in the banks while they wait for their copy-backs,
and replaces the stash and write-back buffers by a copy-back table. The change
was reviewed in the same way by one reviewer who had no part in it. The
reviewer was given the requirements, the plan of the change and the
specification of release 1.0, and hunted faults across the whole change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stash fill written like an install passes through I, T, C, R and W,
       so its fill buffer line is freed five cycles later than in release
       1.0. The six DAT-in credits then take 11 cycles a round, which caps
       the rate near 273 stashes a kilocycle at any round trip, and each
       stash costs two issue slots.
     - high
     - A fill whose way is RESERVED is written by the fill writer straight
       from the fill buffer, a tag row read and then a write when the data
       port is free, with no issue slot. The row is read again in every
       cycle that the fill waits, since the tag macro does not hold its
       output. The line is freed at the row read. The fill buffer
       (``FILL_LINES``, 4) and the DAT-in credits (8, two a line) are sized
       for that loop and for one fill that waits for its evicting way.
     - ``+test=workload`` (``stashes_per_kcycle`` and
       ``stashes_long_trip_per_kcycle``, each at least 500, the latter
       checked by the run), ``+test=limits`` (8 DAT-in credits, a fill
       waiting for its victim in every fill buffer line)
   * - R2
     - A merge for a line with a stash pending hits in C in the cycle in
       which the line's CompDBIDResp lets the copy-back read take the data
       port. The line leaves without the merge's vector, and the merge's W
       then writes a way that is being freed, so the vector is lost with ON
       still set.
     - high
     - A copy-back read is granted only when no merge of its set is in C and
       no merge of its way is in R, W or a slipped W. From the grant the way
       is COPYING, and C holds later merges for it until the second beat,
       after which they fetch the line again. COPYING is a sixth way state
       beyond the five first planned, so that merges keep waiting while a
       later snoop already misses.
     - ``+test=way_states`` (``case_merge_at_grant``)
   * - R3
     - The fill writes line A with its parked vector, but the fetch entry
       stays open until CompAck leaves. A message in the next cycle parks in
       it and is lost when the entry is freed.
     - high
     - Parking closes when the fill writer picks the line, at least one
       cycle before the fill's tag row read. The tag macro has no write
       mask, so the fill write is a read-modify-write of the tag row and the
       parked vectors are taken at the row read. A message for a picked line
       takes a FETCHING coalescing entry, which the write makes ready. A
       message after the row read takes a ready coalescing entry, which hits
       because the bank takes no issue until the write. A fill of a line
       with ON and SN clear owes the stash when a vector waits for it,
       parked or in a FETCHING entry, so the merge after the write owes
       nothing.
     - ``+test=way_states`` (``case_message_at_fill``)
   * - R4
     - A victim's copy-back completes and its way becomes invalid while the
       fill that reserved it is still on its way. A miss for another line of
       the set takes the same way, and one fill overwrites the other.
     - high
     - RESERVED and EVICT are way states of their own. A write-back's
       copy-back moves its way to RESERVED, never to INVALID, and no victim
       choice takes a RESERVED, EVICT, STASH or COPYING way.
     - ``+test=way_states`` (``case_victim_before_fill``,
       ``case_fill_before_victim``, ``case_set_without_way``), pipeline
       model with the way states
   * - R5
     - The flop count of the change leaves out the way states (1,024), the
       copy-back register stage and DAT out staging register (1,024) and the
       larger fill buffer, so the starting utilization at the 1.0 outline is
       above 55%.
     - medium
     - The flops are counted again in the plan. The outline is derived again
       at 54% from the 1.1 netlist at its RTL freeze, and the die area goal
       is updated then.
     - trial synthesis and floorplan of release 1.1 (r24, cell count and
       starting utilization in its run record)

The cases and windows above are specified in the verification section of the
plan. The bench cases and windows run on the release 1.1 RTL and pass. The
figures of record are those of r24.

Without the stash and write-back buffers, some fixes of release 1.0 rest on
new rules. The cases are closed in release 1.1 as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - id
     - in release 1.1
     - covered by
   * - O1, P1
     - The stash is still the line's copy-back. The line waits in STASH,
       merges before the read grant are applied in place and owe nothing,
       and later merges wait for the second beat and fetch the line again.
     - ``+test=ordering``, ``+test=way_states`` (``case_merge_at_grant``)
   * - O3, L4
     - A snoop that comes before the CompDBIDResp takes the line from its
       way, and the copy-back carries resp I. The home sends no snoop of the
       line between CompDBIDResp and the copy-back data, and the read waits
       for CompDBIDResp, so a read never meets a snoop of its line.
     - ``+test=way_states`` (``case_snoop_evicting``,
       ``case_snoop_stash_pending``)
   * - O5, B3
     - A held line always has ON or SN set, as in release 1.0, because a
       fill of a line with ON and SN clear owes the stash whenever a vector
       waits for it, parked or in a FETCHING entry. A snoop that takes a
       pending merge therefore never sets ON, and the only notification that
       a snoop can owe is that of the line's stash entry. The first text of
       the change let a merge in C owe the stash, and the models found a
       snoop that took such a merge with ON still clear.
     - ``+test=snoop`` (pending merge, ``snoop_latency_cycles`` at most 5)
   * - P4
     - The victim is chosen in C of the miss and only among choosable HELD
       ways. A merge for it that follows finds EVICT or COPYING and waits
       for the second beat.
     - ``+test=way_states`` (``case_victim_before_fill``,
       ``case_set_without_way``), ``case_victim_merge``
   * - P5
     - Only the fill writer writes a tag row, one fill at a time, with no
       issue and no snoop start between its row read and its write, and the
       row is read again in every cycle that the write waits. Way states are
       in flops, so no snoop or copy-back writes the row.
     - ``+test=way_states`` (``case_message_at_fill``,
       ``case_snoop_evicting``), ``case_snoop_and_stash``

Some cases of ``+test=model_cases`` were adapted to the timing of release
1.1, and all of them pass:

- In ``case_snoop_victim`` the victim's CompDBIDResp is held until the snoop
  has been answered, as the home rules now require.
- In ``case_victim_merge`` (P4) the victim is chosen at the miss, before
  every message for it, so each message waits for the write-back and fetches
  the line again.
- In ``case_snoop_and_install`` and ``case_snoop_and_stash`` (P5) way 0 is
  emptied by a snoop first, so that the new line takes a free way and no
  held line is evicted.
- In ``case_wait_at_free`` (``WAKE_ENTERING_WAIT``) a message that reaches C
  before the copy-back read is merged into the line in place.
