Design review
=============

Two reviews of the plan were made before design work, each by reading only
the plan and the requirements and working concrete cases through them. One
more fault was found while the specification was written. The tables keep
every fault that held, with its fix as the specification now states it, or
the reason it is still open, and the testbench run or flow check that covers
it. Runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tenant has 12 timers due in one bucket. Its grant detaches the
       bucket, expires 8 and stops. The rest of the list is held only in the
       walker, the next search finds the bucket empty, and 4 timers never
       expire nor return to the pool.
     - high
     - A resume pointer for each tenant. The next grant continues there
       before it searches, and the drain position and leaf bit move only at
       list end.
     - ``+test=capacity``
   * - 2
     - A cancel reads a pool word between the walker's read and its re-file
       write and writes back the old next pointer, which loses or loops the
       list. A late cancel can also hit a reallocated entry, or report a hit
       for a timer that already left.
     - high
     - A pool scoreboard settles every overlap (walker's copy, chosen for
       expiry, no reuse while a cancel is in flight, liveness from the free
       map).
     - ``+test=cancel``
   * - 3
     - Picks still in the tree name the tenant just picked and are dropped,
       so 64 tenants with one due timer each take 192 cycles. Four slices
       then give at most 1.33 expiries per cycle.
     - high
     - Tree nodes keep their two least, a grant queue of four, and the next
       search overlapped with the walk. At least 0.5 expiries per cycle for
       each slice.
     - ``+test=capacity``, scheduler assertion
   * - 4
     - With 10 round bits, an entry due at D fires at an earlier drain t when
       (D − t) / 256 is a multiple of 1,024. After a long idle, a slice's
       stale drain position makes the first insert fire at once.
     - high
     - Delay limit 256 × 1,023 ticks, the arming insert sets the drain
       position, and the top holds the tick count at 128 ticks of lag.
     - ``+test=range``
   * - 5
     - With commands steered in order per lane, two random head commands name
       the same slice one cycle in four, and one lane waits. Inserts top out
       at 1.75 per cycle.
     - medium
     - A queue for each lane and slice after decode, and acknowledges
       reordered per lane.
     - ``+test=workload`` (insert rate)
   * - 6
     - The slice's root gate is enabled only by wake or busy, both low or
       unknown at power-up. The synchronous reset never sees a clock edge,
       and the slice and its macros keep random state.
     - high
     - The gate enable also takes the slice's reset, the init pass and BIST.
       The reset synchronizer is ahead of the gate, and a 256-cycle pass
       clears heads and leaf words before credits are returned.
     - four-state reset simulation, ``+test=resets``
   * - 7
     - The top's registered insert to a sleeping slice is gone before the
       gate opens. Its acknowledge never comes and the lane's reorder buffer
       stalls.
     - high
     - Four-phase wake handshake with ``awake`` from behind the gate, and
       sleep only after ``wake`` has been low for the round trip.
     - ``+test=walk``
   * - 8
     - A time-domain reset clears the Gray capture register, many bits change
       at once, and a sample reads a time 67 ms ahead. Every timer due in
       that span fires.
     - high
     - Capture register without reset, accept only the last value or one
       more, and re-seed from two agreeing samples without counting ticks.
     - ``+test=time``
   * - 9
     - The 256x64 tenant table is 42 um tall in every legal orientation, and
       the band was 40 um.
     - high
     - Band height from the table, its halos and a corridor, 52.11 um.
     - floorplan check in CI
   * - 10
     - A 200 ms timeout (25,000 ticks, 168 mod 256) with bank = bucket[2:0]
       sends the inserts of tick T to the bank being detached, two accesses a
       cycle on one single-port bank.
     - high
     - Bank = bucket[2:0] XOR tenant[2:0], and a push pipeline with
       forwarding for each bank.
     - ``+test=capacity``
   * - 11
     - The macro area was taken from Liberty. The LEF outlines give
       14,607 um², so 190 × 180 um is 63.2% and off the site and row grid.
     - medium
     - Slice 194.022 × 179.82 um (3,593 sites × 666 rows) at 61.9%, derived
       again from the frozen netlist.
     - utilization check in CI
   * - 12
     - The 265,000-cell target counts placed cells, which are 13 to 15% more
       than synthesis counts.
     - medium
     - ``TENANTS`` is set from the first synthesis count plus the expected
       additions, and the first placement confirms it.
     - ``runs/`` record of the first placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - At tick 1000 an insert with delay 1 is due at 1001. The count moves
       to 1001 while the insert is still in the pipeline, the walker finds
       the bucket empty and moves the drain position past it. The timer is
       re-filed every lap and fires when the round field wraps, 2.1 s late.
     - high
     - The walker's window takes a new tick only after every insert that
       sampled an earlier tick has written its head and leaf bit. Arming
       uses the insert's sampled tick.
     - ``+test=walk``
   * - 14
     - During the walk of bucket 232 an insert with delay 256 is pushed on
       its empty head. At list end the walker clears the leaf bit, the
       bucket looks empty at tick 1256, and the timer and its entry are lost.
     - high
     - The leaf bit is cleared at list end only if the current head,
       including pushes in flight, is empty, checked in order in the bank's
       push pipeline.
     - ``+test=walk``
   * - 15
     - The tick count is held at 1000 with 50 ticks owed. An insert with
       delay 40 is made due at 1040 and fires during the catch-up, about
       300 us early.
     - high
     - The due tick is the held count plus the owed ticks plus the delay,
       and the range check is owed ticks plus delay.
     - ``+test=range``
   * - 16
     - A tenant with weight 8 and four with weight 1, all backlogged. The
       grant queue fills with four tenants, and a queued tenant may not be
       picked, so the weight-8 tenant gets one grant in four (25% instead of
       67%) and waits at least 24 cycles to compete again.
     - high
     - A tenant is excluded only while it is being charged. It may hold
       several queued grants, served in order.
     - ``+test=fairness``, scheduler assertion
   * - 17
     - Tenants A and B have equal weight and are backlogged. A's buckets hold
       eight timers and B's one. Each grant costs one stride, so A gets 89%
       of the expiries and B 11%.
     - medium
     - The pick's stride pays for the first expiry. The walker reports each
       further expiry of the turn, which adds a stride, and a turn with no
       expiry is refunded.
     - ``+test=fairness`` (equal weights, eight and three timers a bucket)
   * - 18
     - A tenant idles at virtual time 0 until ``vt_system`` is 0x80000001.
       The modular difference reads as ahead, so the tenant is not raised
       and loses every comparison for almost 2\ :sup:`31` more.
     - high
     - A resuming tenant restarts at its slice time (the slice's last pick,
       raised to ``vt_system`` while no tenant of the slice has due work) if
       it is behind it or leads it by more than 2\ :sup:`24`. A floor sweep
       also keeps every tenant within 2\ :sup:`30` of ``vt_system``.
     - The slice bench (``tb/tmr_slice_tb.sv``), which drives ``vt_system``
       to ``0xc0001234`` so that the floor lies past 2\ :sup:`31`: a tenant
       idle at 0 since ``rst_n`` and three that were served before must each
       give their next candidate within 2\ :sup:`24` above the floor, and
       their labels then step by one stride an expiry. A top-level run cannot
       reach 2\ :sup:`31` within the bench's time: a slice's virtual time
       grows by at most 65535 for each expiry of its least tenant, and one
       tenant drains about 0.2 timers a cycle, so 2\ :sup:`31` takes over
       150,000 cycles.

Found since
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Slice 0 serves one backlogged tenant of weight 1 and slice 1 one of
       weight 255, with the expiry lanes always ready. Slice 0's virtual
       time grows 255 times faster and passes slice 1's by 2\ :sup:`31`
       after about 33,000 grants. The merge's modular compare then reverses,
       ``vt_system`` swings between the two slices' scales, and a slice 1
       tenant that resumes at ``vt_system`` can wait millions of grants while
       its drain lag holds the tick count for every tenant.
     - high
     - A tenant resumes in its own slice's frame (its slice's last pick), and
       a floor sweep raises every tenant that falls 2\ :sup:`30` behind
       ``vt_system``, so no two virtual times that the merge compares lie
       2\ :sup:`31` apart.
     - ``+test=fairness`` checks the merge's order across slices against
       the tenants' labels, one tenant a slice with weights 2, 3, 5 and 8.
       The slice bench holds the floor sweep to raising every tenant to
       ``vt_system`` less 2\ :sup:`30` when ``vt_system`` lies past
       2\ :sup:`31`. No top-level run reaches a drift of 2\ :sup:`30`.
   * - 20
     - Tenant A (slice 2, weight 8) and tenant B (slice 3, weight 1) are
       both backlogged behind expiry lanes open one cycle in twenty. Each
       slice picks its lone tenant again while the grant before is still
       walked, so the new grant's virtual time is read before the earlier
       grant reports its further expiries. Its expiries reach the merge up
       to six strides low, and B gets 0.17 of the expiries instead of 0.11
       (bench ``+test=fairness``, seeds 10 to 32, before the fix).
     - high
     - A grant that follows on the same engine goes on from the virtual time
       that the grant before reached, and a grant that waits on other
       engines of its tenant takes the virtual time that the last of them
       reached (``doc/specification.rst``, Scheduler). A grant taken by a
       free engine after its tenant's engines have all gone idle still
       keeps the virtual time of its pick; that window is a few cycles and
       no run measures its effect.
     - ``+test=fairness`` (weights 8 and 1 across slices: 0.889 and 0.111,
       seed 9; 0.883 to 0.890 over seeds 10, 11, 12, 31 and 32)
   * - 21
     - One tenant holds 900 timers due 40 ticks after the sum of the held
       count and 152 owed ticks, so they lie one wheel lap past its drain
       position. Each drain of those buckets walks and re-files about 50
       entries of the one list, at about 0.28 entries a cycle, while a
       one-count tick comes every 4.8 cycles. The drain falls 128 ticks
       behind, ``lag`` holds the tick count of the whole engine for about
       1,700 cycles, and due timers of every other tenant wait.
     - medium
     - None in the design: the hold is the specified way to keep the round
       compare exact, and timers are late, never early. A walk of one list
       is serial, one pool read after another. The case needs a tick far
       shorter than the 8 us default together with owed ticks. The
       ``+test=fairness`` run now waits for the owed ticks of its first
       phase to be paid before it inserts the next backlog.
     - Seen in ``+test=fairness`` (seed 9) before the bench waited for the
       owed ticks: an expiry lane ready with nothing to send in 203 cycles.
       Open as a weakness; no run now measures it.
   * - 22
     - Slice 3 has served nothing for a long time while the merge served
       slices 0 to 2 and ``vt_system`` moved on by D. A tenant of slice 3
       that becomes backlogged resumes at slice 3's last pick, D behind
       the tenants that the merge is serving, and while the expiry lanes are
       the bottleneck it takes every slot until it has spent D.
     - medium
     - Done: while no tenant of a slice has due work, its slice time is
       raised to ``vt_system`` whenever it lies behind it, so the tenant
       resumes at the merge's time. A slice with due work keeps its own
       frame, so case 19, where both slices always have due work, is not
       changed. (Before, B took 560 of the 600 expiries below.)
     - ``+test=fairness``: tenant A of slice 0 keeps 500 timers of delay 1
       for 3,000 expiries with the lanes ready in 10% of cycles while slice
       1 is idle, then tenant B of slice 1 gets the same backlog, and of the
       next 600 expiries each must take 40% to 60% (299 and 301, run 68).
   * - 23
     - A slice drains one due timer per tenant for many tenants at once
       (bench ``+test=capacity``). A walk engine that ends a bucket's list
       waits for its leaf read and its bank while other engines hold them,
       and the next bucket's head read follows the last entry by up to 11
       cycles, against the 6-cycle target. The walker's own assertion
       counts only the cycles in which the engine itself stands still, and
       allows 3.
     - medium
     - None yet. Shortening the raw gap needs another leaf port or a
       priority for engines at a list end in the bank arbiter.
     - ``scripts/six_cycle.sh`` (11 cycles in the capacity run, 7 in the
       workload). The capacity run also measures each slice's expiry rate
       with one due timer per tenant at a time, at a tick of 100 counts:
       six bursts of one timer of delay 2 for every tenant, and one timer
       for every tenant at each of 12 successive ticks with NIC time
       running. A burst is measured from its first expiry to its last, and
       each slice must reach 0.5 expiries a cycle with both inputs (slices 0
       to 3: 0.553, 0.570, 0.570 and 0.597, run 68; 0.299 to 0.305 before
       the tie order of row 38). The head-read gap is open.
   * - 24
     - The bench's fault models are narrow. Only the 256x64 memory model
       can hold a fault (bit 0 of word 5 stuck at 0), and ``+sram_fault``
       puts it into every 256x64 memory at once. A BIST engine that misses
       a fault in one memory while the others report theirs, or a fault in a
       leaf or bucket-head memory, is not seen.
     - low
     - None in the design. The pool and leaf models take the same stuck bit
       in the instances that ``+fault_in`` names, from ``+fault_after_ns``
       on, so one memory can fail while the rest of its slice is clean.
     - ``+test=bist_isolated`` (one leaf memory of slice 0 and one pool
       memory of slice 2), which fails on the two mutants that survived the
       top's mutation check: the leaf wrapper's BIST address check and one
       pool wrapper's compare. The mutation check of the CI trial of
       commit ``6f15d7f`` catches both (top: 24 of 30).
   * - 25
     - ``+test=capacity`` holds each slice to at least 0.5 expiries a cycle
       with one due timer per tenant, and the slowest slice drains 0.553
       (run 68). Tenants with unequal weights are not measured with that
       load. With the ten-timer load that the run used before, weights 1,
       3, 5 and 7 drained at 0.41 to 0.48 a cycle, because the end-to-end
       rate includes a slow tail.
     - low
     - None: the target is one grant every two cycles while due timers
       remain, which the tail does not contradict. The bench checks equal
       weights only.
     - ``+test=capacity``; the margin is listed so that a change that
       moves it is read as a design change, not noise.
   * - 28
     - Expiry credits come back to the slice at random, held in 77% of the
       cycles (slice bench ``+test=holds +hold_pct=77 +seed=127
       +buckets=24 +tmask=0111 +per_bucket=2``). The scheduler picks a
       grant of tenant 4 while the walker has no free engine, and the grant
       waits about 100 cycles in the scheduler's grant register while the
       tenant's earlier grants are walked. A free engine takes it after the
       tenant's engines have all gone idle and loads the virtual time read
       at the pick, so the turn starts 13 strides below the tenant's last
       label. The specification allows the further expiries of one grant,
       a turn that starts at most 6 strides below. With ``+seed=9
       +buckets=32 +tmask=1111`` tenant 8 starts 9 strides low.
     - medium
     - Fixed in the walker, which keeps each tenant's last time in a table
       and starts such a grant from it (``doc/specification.rst``,
       Scheduler). With the slice bench's lowest step raised from -6 to +1
       strides, 300 holds runs over 8 to 32 buckets, 50% to 94% of credits
       held and random tenant masks showed the same fault in a second form
       before the fix: steps of 0 to -2 strides where the last expiry's
       report was still on its way to the scheduler at the pick and the
       engine that ended the turn had taken another tenant's grant (``+seed=18
       +buckets=24 +tmask=e69992 +per_bucket=1 +hold_pct=68``, a step of 0).
       After the fix, no turn in 400 such runs starts less than one stride
       above its tenant's last label. Seven of the 400 also report inserts
       refused for a full entry pool (status 4), since their tenant masks
       ask for more than 1,024 timers, a setting of the runs.
     - ``make label-holds`` (``scripts/label_holds.sh``), five holds runs
       that each failed before the fix (-13, -9, -6, 0 and -6 strides), and
       the slice sign-off bench's holds run (``+seed=127``).

Review of the next head read change
-----------------------------------

A change of the walker and calendar for the 6-cycle next head read (commit
``8556d17``: a two-stage find-first, four detach slots in each bucket-head
bank and two detach ports) was reviewed by working cases through it and by
running the load runs with a monitor that follows each engine from a list's
last entry to its next detach, across the end of its grant. The change was
taken out again because its slice missed setup by 66 ps after placement
(``runs/45-clock-slew-grid-walker.rst``); the review's findings stand for the
next attempt.

Rows 29 to 33 cover the third attempt, which widens an engine's window at
each list end (``runs/63-walker-window.rst``). Its RTL stays out of the
release.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - A grant's window is fixed when the engine loads its tables. With a
       one-count tick the walker's tick moves every few cycles, so a bucket
       that falls due during the walk lies past the window. In
       ``+test=capacity`` an engine ended the list of bucket 53 with a window
       of 53 to 55 while the walker's tick was 56 and bucket 56 held a
       timer; it wrote back its tables, loaded its next grant and sent the
       detach 10 cycles after the last entry (21 in ``+test=workload``). Of
       the next head reads whose bucket was due at the list end, 17 of 1,990
       (capacity) and 45 of 925 (workload) took more than 6 cycles, the
       worst 14 and 23. The walker's assertion stopped counting at the
       grant's end and missed them.
     - medium
     - Open, for the next attempt: widen an engine's window to the walker's
       tick when a list ends, and let the assertion count every cycle up to
       the next detach.
     - The second walker monitor of ``scripts/six_cycle.sh``, which counts
       across a grant's end (11 cycles on the frozen RTL, listed as
       ``six_cycle_walker``).
   * - 27
     - Eight tenants of one slice each end one-entry lists in buckets of
       one bucket-head bank in the same ticks, so that more engines detach
       one bank than it has detach slots.
     - low
     - The change's room check counts detaches still on their way, so the
       slots never overflow; the frozen RTL queues the detaches in the bank.
     - ``+test=walk`` (one-bank lists, 48 timers, all expire; the run
       checks that every timer's bucket lies in bank 0).
   * - 29
     - A list end that widens the window while the engine's prefetch is
       still in flight leaves the engine waiting in LEAF. The prefetch
       searched only up to the walker's tick at its pick, so a miss that
       stops short of its word's end says nothing of the buckets that the
       widening took in, and the step over the word would pass them and
       their timers.
     - high
     - Fixed before any run: such a miss sends the engine back to SEARCH
       at its position (flag ``widened``). A miss that reached the word's
       end still steps over it.
     - No run of the bench was seen to reach the case. The bench's expiry
       checks would report the skipped timers a round late.
   * - 30
     - The engine's copy of the summary bits is read when it loads its
       tables. A widened window takes in buckets filed after the load, and
       a word whose summary bit was clear at the load would be stepped
       over with its timers.
     - high
     - Fixed before any run: every leaf bit set for the engine's tenant,
       in the cycle of the load too, sets its word's bit in the copy.
     - As row 29.
   * - 31
     - With the prefetch's span left at the loaded window, a widened list
       end needed a second leaf read of the same word, and engines between
       two buckets queued for the leaf port. The next head read took 7
       cycles or more in the ``partial``, ``resets``, ``time`` and
       ``cancel`` runs.
     - medium
     - Fixed: a prefetch searches up to the walker's tick at its pick, is
       picked again once the tick has moved past a miss short of the word's
       end, and is not picked for the engine in the decide stage.
     - The walker's own assertion in those runs, which now pass.
   * - 32
     - A prefetch still in flight when its list ends, which then finds the
       rest of its word empty, makes the engine search the next word only
       after the prefetch's result, and that search no longer has the
       priority of an engine between two buckets. The next head read then
       took 8 cycles in ``+test=capacity`` and 10 in ``+test=workload``,
       counted across the end of a grant (9 in both with row 33's fix,
       whose cases were not traced). The walker's own assertion stops
       counting at the miss and does not see it.
     - medium
     - Open. Giving such an engine the priority of one between two
       buckets made the walker's own assertion fail in ``+test=workload``.
       Reading both leaf macros in one cycle, or searching the next word
       beside a late prefetch, is left for a further attempt.
     - The second walker monitor of ``scripts/six_cycle.sh``.
   * - 33
     - A list that ends with one bucket left in the window, while the
       walker's tick lies past it, goes on to a leaf search of the widened
       window when no prefetch result is at hand. Two engines of one slice
       that end lists at the same tick then ask for the leaf port in the
       same cycle, and one sends its detach 7 cycles after its last entry.
       In ``+test=range +seed=7`` this happens during the lag catch-up and
       the walker's own assertion stops the run at 2,879 ns.
     - medium
     - Fixed in commit ``9dafd13``: with no prefetch result at hand such a
       grant takes the next bucket alone and detaches it without a leaf
       read. The list end after it widens the window again.
     - ``+test=range +seed=7`` at both levels, which failed before the fix.

Review of the tenant's last time
--------------------------------

The change that keeps each tenant's last time in the walker (commit
``18826b0``) was reviewed by working cases through the walker's RTL and by
running the slice bench. The three ``+test=holds`` cases of row 28 now give a
lowest step of one stride and pass.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The change leaves the records of row 28 behind. ``signoff/pending``
       still lists ``label_step_holds`` with steps of -13 and -9 strides,
       row 28 still reads as open on unchanged RTL, and
       ``scripts/label_holds.sh`` still expects its first two runs to miss.
       The script also picks out a listed miss by the message "strides below
       its last label", which the bench no longer prints, so a miss that
       comes back is reported as a failure for another reason. The script
       passes today only because all three runs pass.
     - low
     - Done: row 28 is closed with the figures of this change, the
       ``label_step_holds`` entry is gone, and the script requires every run
       to pass with a lowest step of one stride.
     - ``make label-holds``, five runs that each failed before the change
       and pass with a lowest step of 1 after it.
   * - 35
     - Tenant 5 has 8 due timers and a stride of 65535, and the expiry
       credits are held so that its turn stalls. The stride is written to 1
       while grants picked at 65535 are still queued in the walker, and put
       back once they are done (slice bench ``+test=stride_refunds``). The
       scheduler refunds the grants that find nothing, and charges the
       further expiries, at the stride of the moment, while the walker steps
       the labels by the stride given with the grant. After round 0 the
       scheduler's time lies 1 above the last label instead of 65535, and
       after round 1 it lies 65533 below it (cycle 971), so the labels run
       two strides ahead of the charged time. The take of this change then
       keeps that lead over the tenant's idle spell, where a take used to
       fall back to the scheduler's time.
     - low
     - Done: the walker returns the grant's stride with each further expiry
       and refund, and the scheduler charges them at that stride (commit
       ``d02cb2e``). ``make stride-refunds`` now finds 0 of 4 rounds off: in
       every round the scheduler's time lies 65,535 above the last label,
       one stride of the grant that gave it.
     - ``make stride-refunds`` (``scripts/stride_refunds.sh``), which runs
       ``+test=stride_refunds`` with a probe on the scheduler's time and
       fails on any round off. Before the fix it found all 4 rounds off (1
       and -65533 above the last label, against 65535).

The following cases were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - How it was checked
   * - A grant that finds nothing (refund) writes no last time, and a later
       take compares against the turn before it.
     - Reasoning over ``last_ends``, which needs ``sent`` or an expiry in
       the ending cycle.
   * - A take in the very cycle after a turn ends reads the ending engine's
       time, which already holds the last expiry's step, and a take in the
       ending cycle itself waits on that engine or attaches to it.
     - Reasoning over ``catch_fresh`` and ``same_tenant``, and the
       ``+test=holds`` runs below.
   * - Two engines ending in one cycle, at most one with an expiry.
     - Reasoning (an expiry turn ends only in the decide stage or through
       the write-back, which is not picked with a decide done) and the
       walker's ``$onehot0`` assertion in every run.
   * - The engine's loaded time reaches the first expiry's step in time.
     - Reasoning: the earliest read after a take is in the next cycle, so
       the first decide comes four cycles after the take, when
       ``vt_step`` already holds the loaded time plus a stride.
   * - A grant that waits on other engines, and a follow-up on the same
       engine, keep their old rules, and the wait rule overrides the load
       in the same cycle.
     - Reasoning over the order of the ``vt`` assignments.
   * - The lift back to the slice time and the raise to the floor, each of
       which puts the grant's time at or above the last time, or more than
       2\ :sup:`24` below it.
     - Reasoning, and ``+test=ports`` (floor past 2\ :sup:`31`), which
       passes.
   * - Core reset clears the valid bits of the table and of the load, so no
       time from before a reset is loaded.
     - Reasoning.
   * - Random credit holds of 50, 77 and 90 percent.
     - 3,446 ``+test=holds`` runs, seeds 1 to 20, 8 to 32 buckets, 1, 2 or
       8 timers a bucket, tenant masks ``0111``, ``1111``, ``000f``,
       ``0003`` and ``ffff``, all passing with no step below one stride.
       The 154 other runs of the sweep (mask ``ffff`` with 8 timers a
       bucket) fill the pool and stop on refused inserts.

Note that a last time is kept over any idle spell, so the case that the
specification leaves open (a tenant whose own time moved on by nearly
2\ :sup:`32`) gives a lead that lasts for every later turn of the tenant, not
for one turn, until a lift or a raise moves it past the last time. The same
holds when the resume rule lifts a tenant back to a slice time that lies just
below its last time, which can happen after ``vt_system`` moves back. Neither
was run.

Not checked: clock-gate sleep and wake, BIST, a cancel or insert on the
walked bucket, and lag were not run against this change, and the top bench
was not run. Synthesis, timing and power of the table (64 times 32 flops and
a 64-way read in each slice) were not run.

Review of one stride a grant
----------------------------

The change that charges every report at the stride of its grant (commit
``d02cb2e``, specified in ``6109fac``) was reviewed by working cases through
the scheduler's and the walker's RTL at the strides' limits and around stride
writes, and by running the slice bench. ``make stride-refunds`` now finds all
4 rounds 65,535 above the last label against a stride of 65,535, and
``make label-holds`` passes its five runs with a lowest step of one stride.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - Tenant 7 has 16 due buckets of one timer each and is the only tenant
       with work, so the grant stage picks it every 2 cycles, 9 times in a
       row from its recent slots, until the walker stops taking grants. Its
       stride is halved in the middle of that run. The grant stage drops a
       top entry whose stride was written in the cycle before, but a recent
       slot carries the stride of the pick before it, and the grant, the
       charge and the labels all take that stride. In
       ``+test=stride_regrant`` 38 of 88 grants, picked 1 to 17 cycles after
       the write, carry the old stride (9 in one round). Charge and labels
       still agree, so only the new weight starts late, but the
       specification says that a grant carries the stride that its tenant
       holds in the grant cycle, and the interface that a stride write
       applies to the turns picked after it. The grant stage's stride
       assertion holds only the top pair, so no assertion fires.
     - low
     - Done: a stride write drops the tenant's recent picks, as it drops its
       top entries, and the grant stage's assertion holds the stride of
       grants from recent slots (commit ``c4d708b``). ``make
       stride-regrant`` now finds 0 of 88 grants with the stride from before
       the write.
     - ``make stride-regrant`` (``scripts/stride_regrant.sh``), which runs
       ``+test=stride_regrant`` with a probe in the scheduler
       (``scripts/stride_refunds/grant_probe.sv``) and fails on any such
       grant. Before the fix the run reported the 38 grants as errors.
   * - 37
     - The change leaves the records of row 35 behind. Row 35 still reads
       as proposed, ``signoff/pending`` still lists ``stride_refunds`` with
       the old figures, the README's results table still gives 1 and
       -65,533 above the label (open), and the bench's comment on
       ``+test=stride_refunds`` still says that refunds and further charges
       use the stride of the moment. Because the miss is still listed,
       ``scripts/stride_refunds.sh`` would pass a return of the fault as a
       listed miss.
     - low
     - Done: rows 35 and 36 are closed, the ``stride_refunds`` and
       ``stride_regrant`` entries are gone from ``signoff/pending``, both
       scripts fail on any miss, and the README, the integration notes and
       the bench's comment follow the new RTL. The slice bench now keeps the
       stride before a write in use until the tenant's first turn start
       after it has drained, because a grant picked after the write carries
       the new stride while the turn it follows may carry the old one.
     - ``make stride-refunds``, which finds 0 of 4 rounds off and fails
       with 4 of 4 off on the RTL of ``b33d948``, and ``make
       stride-regrant``, which finds 0 late grants of 88.

The following cases were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - How it was checked
   * - A charge and a report for one tenant in one decode cycle: the charge
       with a refund at strides 1 and 65,535 either way (net -65,534 to
       65,534, and 0 at equal strides, where the 18-bit sum wraps to 0), the
       charge with a further expiry up to 131,070, with the low 17 bits of
       the time at 0 and 2\ :sup:`17` - 1 and the high part at 0 and all
       ones.
     - Reasoning over the signed steps and the adder's carry and borrow,
       and ``scripts/stride_steps.py``, a bit-exact model of both stages
       against the 32-bit sum: 13,824 cases, none wrong (with the report
       cut to 17 bits it finds 3,024 wrong).
   * - A report for another tenant in the charge's cycle takes the report
       step. The same-tenant test does not include recent slot 0's valid
       bit, which is harmless because only the charge flag selects the
       charge step.
     - Reasoning.
   * - A stride write in the cycle of the pick, one cycle after it and two
       cycles after it: the pick's charge, the grant's stride and the
       labels take the stride of the pick, and a top entry picked two
       cycles after the write takes the new stride.
     - ``+test=stride_regrant``, whose writes fell in a pick's cycle
       (rounds 3, 5, 6 and 7), one cycle after a pick (rounds 1, 2 and 4)
       and two cycles after one (round 3), with a tree grant two cycles
       after the write in round 0. With the probe of
       ``scripts/stride_refunds/probe.sv`` set to tenant 7, the scheduler's
       time after each of the 8 rounds lay exactly one stride of the last
       grant above the last label. That probe run is not kept as a script.
   * - A follow-on grant on the same engine after a grant that ended
       without an expiry, with another stride: the refund takes the ending
       grant's stride in the cycle when the follow-on grant loads its own.
       The follow-on grant stays in ``WAIT`` until its engine's refund has
       left, and a take needs a free engine, so no second end can overwrite
       a pending refund.
     - Reasoning over ``refund_stride``, ``follow_start`` and
       ``wants_load``.
   * - Reset in the middle: ``refund_stride`` and ``extra_queue_stride`` are
       read only behind ``refund_pending`` and ``extra_count``, which are
       reset with the queue's pointers, and the scheduler's step registers
       are used only behind its reset charge and add flags.
     - Reasoning.
   * - Every report carries the stride of its own grant: an extra charge
       takes the deciding engine's stride, which changes only at a take or
       a follow-on start, neither of which can happen while the engine
       waits for a decide. The first expiry is not reported, and a refund
       that goes ahead of queued extra charges only reorders additions.
     - Reasoning.
   * - A grant that waits on other engines or takes the tenant's last time
       starts from a time that already holds every earlier grant's steps,
       and steps by its own stride.
     - Reasoning, and ``make label-holds``: five runs pass with a lowest
       step of one stride.
   * - The walker's table indexes cast to the tenant index width, without
       the lint waiver.
     - ``make lint-tmr_slice``, with no warning.

Not checked: the sign-off bench's runs other than those above, the top
bench, gate-level and four-state simulation were not run against this change.
Synthesis and timing were not run either. The decode cycle now negates the
report's stride and adds it to the pick's, and the two shared step registers
feed all 24 adders of the slice, where each adder read its own stride
register before.

Review of the tie order and the idle slice time
-----------------------------------------------

The change that settles ties in the pick tree by a pass counter and against
busy tenants, issues a resume every cycle and raises an idle slice's time to
``vt_system`` (commits ``0765d7b`` and ``f11b8c5``) was reviewed from the
requirements and the specification, by working cases through the RTL and by
probes in the slice bench, and against the RTL before the change.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The 24 tenants of a slice each have one timer due at one tick, so all
       24 rise together. The resume port issued one resume every three
       cycles (the tenant just issued blocked the next cycle, and every
       third cycle went to the floor sweep), so the last tenant competed
       about 70 cycles after the tick. All 24 then held the slice time, and
       with ties going to the lower slot every pass in flight showed the
       same two tenants, so the grant stage filled the gaps by granting
       recent picks again, which found nothing and were refunded. 24
       expiries took 78 cycles (0.295 a cycle) and 55 grants.
     - high
     - Done: ties go against a busy tenant (grant register or an engine)
       and otherwise to the lower or upper slot by a bit of a pass counter
       for each tree level, and the port issues a resume every cycle and
       gives one cycle in 16 to the sweep.
     - ``+test=capacity`` (0.553 to 0.597 a cycle over the four slices,
       run 68) and the slice bench's ``+test=burst`` (0.548 to 0.676, 29
       to 37 grants; 0.277 to 0.295 with 55 to 57 grants before). With 64
       tenants a slice (the package's count changed for the run only)
       ``+test=burst`` gave 0.568 to 0.618.
   * - 39
     - A backlogged tenant's grants follow one another on its engine, and
       each goes on from the engine's own time. A floor raise of the
       tenant (or a lift of a grant that follows on a busy engine) is
       therefore not seen by its labels: in a slice bench probe with
       ``vt_system`` moving on by 200,000 a cycle, the scheduler raised the
       tenant to the floor within 11 cycles while its labels stayed on the
       old frame, and after about 2,800 cycles the label read as
       2\ :sup:`31` ahead of ``vt_system``. The RTL before the change
       behaves the same. In case 19 the slow slice's labels then read as
       ahead at the merge.
     - high
     - None yet. The proposed fix applies the take's rule at a follow-up
       start and at the hand-over from a waiting grant: go on from the
       engine's time only if it lies less than 2\ :sup:`24` ahead of the
       grant's own. Open.
     - No run of the project's benches reaches it; the probe is not kept.
   * - 40
     - ``+test=fairness +then=labels`` fails its merge-order checks on other
       seeds: "the labels of slice N fit no fixed offset against the other
       slices" or "a word of slice 0 left after one of slice 1 whose label
       was 22,191 higher". Seeds 31, 37, 39 and 40 of 13 seeds (10 to 12,
       31 to 40) fail on this RTL, and 8 of 14 failed on the RTL before the
       change. A grant that is refunded still sets the slice time, and a
       probe saw a tenant's resume lift it over its own refunds, but that
       was also seen in passing seeds, so the cause is not shown.
       With the busy rule of row 43 (commit ``215acf1``; the leaves' busy
       flags were timed differently after it) a trace of seed 11 (a bench
       copy with monitors, not kept) shows the labels phase's cause: the heavy
       tenant's slice walks one list with one engine, one entry every three
       cycles through the pool read, 8 expiries in 29 cycles with the turn
       change; when expiry FIFO 0 has drained its filler it takes words
       faster than that (33 in 80 cycles), the merge's buffer for that slice
       runs empty, and the merge, which takes the least of the heads
       present, takes the light tenant's later label. The RTL before the
       change walks at the same rate (8 in 29 cycles in the same trace). On
       the RTL of run 69 8 of the 13 seeds fail (10, 12, 31, 32 and 34
       pass), against 4 of 13 before the change, and seed 33 also fails the
       fairness run's own merge-order test.
     - medium
     - None yet. Open, with the failing seeds as the test: the merge takes
       from the slices that have a candidate, so the order holds only while
       each backlogged slice supplies as fast as the lanes take.
     - ``+test=fairness +seed=9 +then=labels`` passes; the failing seeds
       are not in the run list.
   * - 41
     - The specification said that each tenant is visited by the sweep at
       least every 1,024 cycles, in which ``vt_system`` moves by less than
       2\ :sup:`27`. A sweep step that clashes with a write is dropped and
       not retried (92 of 221 in the probe of row 39), and ``vt_system``
       jumps between the slices' frames. Comments still gave the old tie
       and sweep rules.
     - low
     - Done: the specification says that a dropped sweep step is taken on
       the next round, and the comments follow the RTL.
     - Reading.

The following cases were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - How it was checked
   * - The tie rule gives every node a consistent total order: time, then
       busy, then the leaf index with each level's bit flipped by that
       level's counter bit. A phantom carries its killed entry's key, at or
       below every hidden entry on its side.
     - Reasoning, and a probe that re-sorted the leaves at each pass start
       and checked the top pair: about 7,900 top slots over the slice
       bench's runs, 1,900 of them decided by a tie, no mismatch.
   * - The resume port's same-cycle exclusion loses no resume and starves
       none: a dropped resume keeps its pending rise and is found again
       after the apply stage, and lowest-index-first could starve a tenant
       only if rises came at more than 15 in 16 cycles.
     - Reasoning, and a probe: no rise lost, the longest rise to ready 7
       cycles alone and 31 in ``+test=burst``.
   * - The idle raise moves the slice time only up, only while no tenant is
       eligible, and stops in the cycle after a rise.
     - Reasoning, and a probe with an idle slice: the tenant came back at
       exactly ``vt_system``.
   * - Labels never step back, and a picked tenant competes again three
       cycles after its pick.
     - ``make label-holds``, ``make stride-refunds``, ``make
       stride-regrant`` and the slice bench's runs pass; the six-cycle
       monitors give at most 2 cycles from the pick to recent slot 1.
   * - The scheduler's assertions.
     - Every slice bench run and the 12 top runs with assertions compiled
       in: none fired.

Not checked: synthesis and timing of the tie compares were not part of the
review (the layout of run 68 times them).

Review of the busy rule
-----------------------

Two faults of the scheduler were found by running the engine against the
interface, the targets and the requirements, and were mended by the busy rule
(specification, Scheduler). The rows below give each case and the test that
failed before the change and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - One due timer per tenant with unequal weights: a tenant was granted
       again while its grant waited or was walked, from its recent slot and
       within the slip past a lower bound, and those grants found nothing.
       The capacity run's bursts at weights 1 + 10 i gave 0.291 to 0.426
       expiries a cycle per slice, and at random weights 0.434 to 0.533,
       against at least 0.5.
     - high
     - Done: a busy tenant is not granted again until its turn ends or has
       shown more work than it can take, and the tree orders it
       2\ :sup:`16` above its time. The same bursts give 0.654 to 0.670 at
       the ramp and 0.663 to 0.676 at random weights (run 69's RTL).
     - ``+test=capacity`` (``FIGURE sliceN_ramp_weight_rate`` and
       ``sliceN_random_weight_rate``), and the assertion that no grant
       names a busy tenant.
   * - 43
     - A burst of 3,600 equal-weight timers, about 37 a tenant: a tenant was
       picked again while its earlier turns were in the grant register or
       on engines, since their further charges had not landed, so it took
       several turns in flight and ran ahead of the tenants of its slice,
       with labels far ahead of theirs. One tenant ran 24 expiries ahead of
       one of its slice that still had timers.
     - high
     - Done by the same rule. The tenant with a long list gets one
       follow-up once its turn has decided half of its entries, so its
       engine goes on without a gap. The burst now gives a spread of 8 and
       two expiries a cycle (2.000) over expiries 300 to 3,300.
     - ``+test=fairness`` (``FIGURE even_burst_spread`` and
       ``even_burst_rate``, bound 16 and 2.0).

Not checked: the merge-order seeds of row 40 still fail, for the cause given
there. A tenant's follow-up is granted on its time less the charges of the
turn still in flight, so a long list can run up to about half a turn further
ahead than its time shows; the even burst stays within 8.
