Specification
=============

The engine keeps a timing wheel for each of its tenants and hands expired
timers to the transport engine in weighted-fair order. It is built as four
copies of one hardened slice, ``tmr_slice``, each serving 24 tenants (the
lowest count that the requirements accept, section `Cell budget`_) with its
own 14 memories, and a top level, ``tmr_top``, that owns the host lanes, NIC
time, the merge of the slices' expiries, test access and three more memories.
The core clock runs at 1.2 GHz (833 ps) in ASAP7.

What you see at the ports of ``tmr_top`` (command, acknowledge and expiry
formats, configuration and test registers, reset behaviour, and the outcome
wherever requests meet on one resource) is specified in ``doc/interface.rst``.
This page gives the design behind it, its floorplan, clocking, power and test,
and the targets that sign-off holds it to.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Name
     - Kind
     - Instances
   * - ``tmr_top``
     - top level, signed off with the slices as hardened blocks
     - one
   * - ``tmr_slice``
     - hardened partition, parameter ``TENANTS`` (64 planned, 24 to 64
       accepted)
     - ``u_slice0`` to ``u_slice3``

Slice ``s`` serves tenants ``TENANTS*s`` to ``TENANTS*s+TENANTS-1``. Inside a
slice a tenant is named by its 6-bit local number. ``tmr_top`` defines its own
``TENANTS`` equal to the slice's default and instantiates the slices without a
parameter override, so the value is changed in one place for both levels.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 833 ps
     - core clock for all logic and memories
   * - ``time_clk``
     - 4 ns
     - NIC time, asynchronous to ``clk``
   * - ``tck``
     - 10 ns
     - test access port

The modes are ``func``, ``shift`` (scan shift, with ``clk`` and ``time_clk``
at 10 ns and ``scan_en`` and ``test_mode`` held at 1) and ``bist`` (memory
BIST at core speed, with ``clk`` at 833 ps and the BIST select register held
at 1 by case analysis). The resets are ``rst_n``, ``time_rst_n`` and
``trst_n``. Each is active low, asserted asynchronously and released through
a two-flop synchronizer (``tmr_reset_sync``) in its own domain. Registers use
the synchronized reset synchronously, because the kit's scan flop has no
asynchronous reset. The TAP, which is off the scan chains, is the exception:
the synchronized ``trst_n`` clears its controller, instruction and BIST
controls asynchronously. Data path registers have no reset.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``tmr_ingress``
     - lane port registers, command decode, and a short queue for each lane
       and slice, so one lane never waits on the other lane's slice. A slice
       takes one command a cycle, alternating between the lanes' queues,
       while it holds a command credit and ``wake`` and ``awake`` are both
       high.
   * - ``tmr_config``
     - configuration decode, the tenant table (enable, weight, stride, quota),
       the stride divider (65535 / weight), ``tick_length``, and readback on
       the acknowledge lane
   * - ``tmr_ack``
     - a 32-entry reorder buffer for each lane that returns acknowledges in
       command order
   * - ``tmr_merge``
     - a candidate buffer of ``EXP_CREDITS`` (8) entries for each slice. Each
       cycle it takes up to two candidates with the least virtual times and
       keeps ``vt_system``, the virtual time of the last candidate taken.
   * - ``tmr_expiry_fifo``
     - one for each expiry lane, a 128-entry FIFO in a two-port macro with a
       prefetch register
   * - ``tmr_time``
     - ``time_gray`` capture, synchronizer into ``clk``, Gray to binary,
       accept rule, tick counter, held count and owed ticks
   * - ``tmr_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS, BIST_CTRL and BIST_STATUS
   * - ``tmr_mbist``
     - March C- engine for the top's three macros. The same module with
       ``MEMS = 14`` runs in each slice.

The wrappers are ``tmr_clock_gate`` (ICG with enable and test enable),
``tmr_sync`` (two-flop synchronizer) and the three memory wrappers
``tmr_sram_1rw_256x128``, ``tmr_sram_1rw_256x64`` and ``tmr_sram_2p_128x64``.
Each memory wrapper holds a BIST multiplexer and a read compare, so the BIST
engines reach every macro through one shared bus per level. Each wrapper
registers the whole BIST port beside its macro (write and read enables,
address, write background, and the expected background and check flag of each
read), so the test runs a cycle later at the macros; it compares the read data
with the expected background when the data comes and registers the result,
which reaches the engine two cycles after the check. Every wire between an
engine and its macros therefore runs from a flop to a flop, and the fan-out to
a macro's 128 data pins stays beside it (at core speed the engine's direct
compare missed the slow corner by 393 ps in run 26, and its direct write data
by 270 ps in run 34). The project
writes its own simulation models of the three macros, because the kit's
register file model does not have the macro's ports.

Slice
-----

Every slice port is driven by a register on its own side and captured by a
register on the other side. No combinational path crosses a slice boundary,
and flow control across it uses credits. The top may have up to
``CMD_CREDITS`` (8) commands in a slice's command buffer, and a slice may have
up to ``EXP_CREDITS`` (8) candidates in the top's buffer for it.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Group
     - Dir
     - Content
   * - ``ins_*``
     - in
     - insert: local tenant, delay, flow, cookie, lane and tag
   * - ``can_*``
     - in
     - cancel: entry, local tenant, cookie, lane and tag
   * - ``cfg_*``
     - in
     - enable, stride or quota write for one tenant
   * - ``cmd_credit``
     - out
     - one pulse for each command removed from the command buffer
   * - ``rsp_*``
     - out
     - one response for each insert and cancel: lane, tag, status, entry
   * - ``exp_*``, ``exp_credit``
     - out, in
     - expiry candidate with its tenant's virtual time, and its credit return
   * - ``tick_count``, ``tick_owed``, ``vt_system``
     - in
     - held tick count, owed ticks, and the virtual time of the last merged
       expiry
   * - ``wake``, ``awake``, ``armed``, ``lag``
     - in, out, out, out
     - wake handshake, the slice holds armed timers, an armed tenant lags by
       128 ticks
   * - ``bist_*``, ``scan_*``, ``test_mode``, ``clk``, ``rst_n``
     - in, out
     - test and clocking

The candidate fields (``exp_tenant``, ``exp_entry``, ``exp_flow``,
``exp_cookie``, ``exp_due`` and ``exp_vt``) load only with a candidate. While
``exp_valid`` is low they hold the last candidate sent. The response fields
load in every cycle and are read only with ``rsp_valid``.

Units
~~~~~

The **insert pipeline** (``tmr_insert``) takes the slice's commands one at a
time. For an insert it checks, in this order, the tenant's enable, the delay
range, the quota and the free list, and answers a failed check with a reject
acknowledge instead of stalling. A full pool therefore never blocks the
cancels and configuration behind it. An accepted insert takes a free entry,
computes its due tick, bucket and round (see `Timing wheel`_), writes the pool
entry and pushes it on the bucket head. An insert that arms a tenant with no
armed timers sets the tenant's drain position to the tick count that the
insert sampled. The pipeline also keeps each tenant's enable (reset 1) and
quota (reset 1024).

The **calendar storage** (``tmr_calendar``) owns the 14 macros, the summary
bits, the free map (one live bit for each entry), the armed count of each
tenant and the bank arbitration. Each bucket-head bank has its own push
pipeline with forwarding, so back-to-back changes of one bucket (insert push,
re-file push, detach) never lose an update. Within a bank the walker's
operation goes ahead of the insert's. The pool arbiter keeps a scoreboard of
entries in flight, which settles cancels as follows:

* A cancel is a read-modify-write of the pool word through the arbiter.
* A cancel for an entry that the walker holds is applied to the walker's copy.
* A cancel for an entry that the walker has chosen to expire misses.
* An entry is not reallocated while a cancel to it is in flight.

A cancel hits only a live entry of the same tenant with the same cookie that
is not yet cancelled. The hit sets the cancel bit, and the walker frees the
entry when it next drains that bucket.

After reset a 256-cycle pass writes empty heads and clear leaf words. Until
it ends the slice takes no command and returns no credit.

The **drain walker** (``tmr_walker``) takes grants from the scheduler through
a queue of four. For a granted tenant it finds the next nonempty bucket in the
tenant's pending window, reads and detaches the head (writing an empty head),
and walks the list for up to ``GRANT_ENTRIES`` (8) entries:

* a cancelled entry is freed,
* an entry whose round equals the drained tick's round is sent to the expiry
  queue and freed,
* any other entry is re-filed on the same bucket.

A grant that ends mid-list leaves a resume pointer for the tenant, and the
tenant's next grant continues there before it searches. The drain position and
the leaf bit move only when the detached list ends. Up to four grants are in
flight, and the search for the next grant's bucket overlaps the current walk.
A grant for a tenant with nothing to do ends at once.

The walker drives ``eligible`` to the scheduler. A tenant is eligible while
it has armed timers and its drain position is behind the walker's tick
(``walk_tick``), or while it has a resume pointer. The walker also drives
``lag``, which is high while any armed tenant's drain position is 128 or more
ticks behind ``tick_count``.

The **fair scheduler** (``tmr_scheduler``) keeps a 32-bit virtual time and a
16-bit stride for each tenant and picks the next tenant to drain. See
`Scheduler`_.

The **slice control** (``tmr_slice_ctrl``) holds a four-entry expiry queue
towards the top, with credit flow control, and the slice's root clock gate
with its wake logic. See `Wake handshake`_.

The **memory BIST engine** (``tmr_mbist``, ``MEMS = 14``) runs March C- on
all 14 macros at once.

Memories
--------

A slice holds 14 macros and the top 3, 59 in all. The single-port macros
give read data in the cycle after the read and have no write mask. The
two-port macros read and write in one cycle, and a read of the address being
written returns the old word. Every enable is low in any cycle without an
access.

.. list-table::
   :header-rows: 1
   :widths: 13 20 27 40

   * - Store
     - Macros
     - Organization
     - Operations and port use
   * - Bucket heads (slice)
     - 8 × ``fakeram_256x128``
     - bank = bucket[2:0] XOR tenant[2:0], word = {tenant, bucket[7:6]},
       slot = bucket[5:3], eight 16-bit heads a word
     - An insert push or a re-file push reads the word and writes it back
       on the one port, two cycles, forwarded in the bank's push pipeline. A
       detach reads the word and writes an empty head. The list-end check
       reads through the same pipeline.
   * - Timer pool (slice)
     - 4 × ``fakeram_256x64``
     - bank = entry[1:0], word = entry[9:2], 1,024 entries
     - An insert writes the entry in one cycle, and the walk reads one entry
       a cycle. A re-file writes the entry with its new next pointer. A
       cancel reads the entry, then writes it with the cancel bit. Freeing an
       entry touches only the free map in flops.
   * - Occupancy leaf (slice)
     - 2 × ``fakeregfile_128x64``
     - leaf word {tenant, bucket[7:6]} is held in macro bucket[6] at
       address {tenant, bucket[7]}, bit = bucket[5:0]
     - The write port sets one bit on a push and clears one bit at list end,
       both as masked writes. The read port serves the walker's search.
   * - Summary (slice)
     - 4 flops per tenant
     - one bit per leaf word
     - set with the leaf bit, cleared from a leaf read that includes every
       set in flight
   * - Tenant table (top)
     - 1 × ``fakeram_256x64``
     - word = tenant
     - The init pass writes reset values. A configuration write reads the
       word and writes it back, a read reads it, both on the one port.
   * - Expiry FIFO (top)
     - 2 × ``fakeregfile_128x64``
     - one macro per lane, 128 entries of the 64-bit expiry word
     - The merge pushes on the write port. The read port fills the prefetch
       register behind the lane.

The bank function of the bucket heads spreads one timeout value across banks.
With bank = bucket[2:0] alone, a common timeout (for example 25,000 ticks,
168 mod 256) sends the inserts of tick T to the bank that the walker detaches,
so one single-port bank sees two accesses a cycle.

Fields
------

The command, acknowledge and expiry words are given in ``doc/interface.rst``
(sections Commands, Acknowledges and Expiries). Their widths are held in
``rtl/tmr_pkg.sv``: opcode 4, register 4, tenant 8, handle 12 (``{slice,
entry}``), delay 18, cookie 13, flow 24, acknowledge status 4 and payload 12,
and the expiry's due field 7 (due tick bits 6:0).

A pool entry is 64 bits, one word of a ``fakeram_256x64``:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 63:54
     - ``next``
     - entry number of the next timer in the bucket's list
   * - 53:48
     - ``tenant``
     - local tenant that owns the entry
   * - 47:38
     - ``round``
     - due tick bits 17:8, the round in which the timer is due
   * - 37
     - ``cancelled``
     - set by a cancel hit
   * - 36:24
     - ``cookie``
     - host cookie
   * - 23:0
     - ``flow``
     - flow ID

A bucket head is 16 bits, eight to a bucket-head word:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - 15
     - ``valid``
     - the bucket's list is not empty
   * - 14:10
     - unused
     - written as 0
   * - 9:0
     - ``entry``
     - first entry of the list

An entry pushed on an empty head gets its own number as its next pointer,
so a list ends at the entry whose next pointer names itself. Whether an entry
is live is taken from the free map, never from the pool word.

Timing wheel
------------

The top counts ticks from NIC time. A tick is ``tick_length`` accepted NIC
counts (2,000 after reset, 8 us). The top broadcasts two 18-bit values to the
slices: the held tick count (``tick_count``), which the drains follow, and the
ticks owed while the count is held (``tick_owed``). Their sum is the tick
that NIC time has reached.

An insert with delay ``d`` (at least 1) is due at

   due = tick_count + tick_owed + d (mod 2\ :sup:`18`)

and is filed in bucket due[7:0] with round due[17:8]. The delay is accepted
while ``tick_owed + d`` is at most ``MAX_DELAY`` = 256 × (2\ :sup:`10` − 1) =
261,888 ticks.

Each tenant has a drain position, the last tick whose bucket it has drained.
The tenant has pending ticks while its drain position is behind ``walk_tick``.
The walker searches from the drain position in tick order. The summary bits
pick the leaf word, one leaf read and a 64-bit find-first give the bucket, and
the head read follows. The next nonempty bucket's head must be read within 6
cycles of the last entry of the previous bucket, counted inside the walker from
the decision on that entry to the next head read. The expiry lanes do not show
this gap.

Draining the bucket of tick ``t`` expires the entries whose round equals
t[17:8] and re-files the rest. Storing the due round, instead of a count to
decrement, lets an insert meet the drain of its own bucket without an
interlock. The round compare is exact while every armed entry's due tick lies
less than 256 × 2\ :sup:`10` ticks after its tenant's drain position. The
delay limit and the lag hold below keep it there.

While a slice reports ``lag``, the top holds ``tick_count`` and counts the
ticks that it owes in ``tick_owed`` (saturating at 2\ :sup:`18` − 1). Once
``lag`` is low in every slice, the top releases owed ticks at most one per 8
cycles, raising ``tick_count`` and lowering ``tick_owed`` together. Timers
then expire late but never early. At one NIC count a tick comes every 4.8
cycles, faster than this release, so a tick must last at least two counts
(9.6 cycles).

The following rules close the races that a review of the plan found between
inserts, drains and the held count. Each is part of the design, and the
testbench checks each one.

1. **Window advance.** The walker's window (``walk_tick``) includes a new
   tick only after every insert that sampled an earlier tick has written its
   bucket head and set its leaf bit. Without this, an insert with delay 1
   that is still in the pipeline when the tick advances is missed by the
   drain and comes back only when the round field wraps, 2.1 s late.
2. **Arming tick.** An insert that arms a tenant from zero sets the drain
   position to the ``tick_count`` that the insert itself sampled, not to the
   count at the time of the write.
3. **Leaf clear at list end.** When a detached list ends, the leaf bit is
   cleared only if the bucket's current head, including every push in flight,
   is empty. The check is ordered with the pushes in the bank's push pipeline.
   An insert with delay 256 that lands on the bucket during its walk therefore
   keeps its leaf bit.
4. **Due tick from the owed ticks.** An insert counts its due tick from
   ``tick_count + tick_owed``, never from the held count alone, and its range
   check is ``tick_owed + d ≤ MAX_DELAY``. A timer inserted while the count is
   held can then not expire during the catch-up before its real due tick.

Scheduler
---------

The scheduler picks, among the eligible tenants that are not being charged,
the one with the least virtual time, grants it a walk of up to eight entries,
and charges it one stride at the pick. The stride is 65535 / weight (reset
65535, weight 1). The pick runs as a pipeline of one 32-bit comparison a
cycle, because one comparison with its select takes about 350 ps at the slow
corner after placement.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 1
     - each leaf node reads four tenants' eligibility and virtual time and
       keeps its two least
   * - 2 to 5
     - one binary merge of two pairs a cycle (four comparisons in parallel);
       an entry read before its tenant's latest charge is dropped; the
       merge below the top also looks up each entry's stride, forwarding a
       stride write of its cycle, and the top carries it to the grant stage
   * - 6
     - grant stage: the least of the tree's final pair and the seven most
       recent picks, which carry their charged virtual times (the pair's
       charged times are added beside the compares; an entry whose tenant's
       stride was written in the cycle before is dropped); the newest
       pick is being charged and is never granted
   * - pick + 1
     - the charge and any report from the walker are decoded per tenant,
       and their steps are formed: the pick's stride, plus or minus the
       stride of a report for the same tenant, and the signed stride of a
       report for another tenant
   * - pick + 2
     - each tenant's own adder writes its new virtual time
   * - pick + 3
     - every new pass reads the charged value, so the tenant competes again
       three cycles after its pick

With 24 to 32 tenants the tree has one merge stage fewer. A tenant is
excluded only while it is being charged. Because each node carries two
candidates and the grant stage also sees the recent picks, a pass that started
before an earlier pick still yields a grant. A grant is issued only while the
walker's grant queue has room.

A tenant is busy while its grant waits in the grant register, in the cycle
after the walker takes it, and while an engine serves it, until that engine's
turn has shown more work than it can take: half of the turn's entries decided
and the list going on past the last one decided. A busy tenant is not granted
again. Its grant may take all of its due work, and a second grant would find
nothing, be refunded, and hold a grant slot and an engine that a waiting
tenant needs. Its charges also lag the expiries that its turn is sending, so
a tenant granted again while busy could take several turns in flight and run
ahead of the tenants of its slice, with labels far ahead of theirs, which the
merge, comparing only each slice's head, cannot put back in order. The tree orders a
busy tenant 2\ :sup:`16` above its virtual time, about one weight-1 stride,
and its entry only bounds: no grant is made while it is least, and a tenant
less than 2\ :sup:`16` above it passes it. The top pair is ordered the same
way against the recent picks, whose tenants are busy while their grants are
in flight; a recent pick whose turn has already ended is passed by up to
2\ :sup:`16` too. A recent pick is granted only when the busy flags of the
cycle before show its tenant not busy and no pick was made in that cycle.
The slip is bounded as for the lower bounds below, and the weights
still hold over many turns, since every charge lands in full. A tenant whose
turn has shown more work is granted one follow-up, which waits in the engine's
follow-up slot and goes on from the turn's resume pointer without a gap when
the turn ends, so one tenant with a long list keeps its engine busy.

Equal virtual times are common, because tenants that resume together all take
the slice time. A tie goes against a tenant that is busy. Between two tenants
that are both busy or both not busy, a bit of a free-running pass counter, a
different bit at each level of the tree, gives the tie to the lower or the
upper slot. Passes that are in flight together then carry different tenants
to the top. With a fixed order every pass would show the same two tenants, and
a slice with one due timer per tenant would drain only about 0.3 of them a
cycle.

When a tree entry was dropped, its node passes up a lower bound in its place,
which is never granted. A recent pick may pass such a bound only if it is less
than 2\ :sup:`16` above it, so a grant can go to a tenant whose virtual time
is up to one weight-1 stride above the true least. Waiting for the next pass
instead would halve the grant rate. Assertions in the RTL hold the 6-cycle
target (re-entry three cycles after the pick), that no grant names a tenant
being charged, and that no grant names a busy tenant.

Virtual times are compared as 32-bit modular differences read as signed
numbers, which is exact while two virtual times lie less than 2\ :sup:`31`
apart. Three rules keep them so.

* Resume in the slice's frame. The scheduler keeps a slice time, the virtual
  time of the slice's last pick. While no tenant of the slice has due work,
  the slice time is raised to ``vt_system`` whenever it lies behind it. A
  tenant whose ``eligible`` rises restarts at the slice time if it is behind
  it, or if it leads it by more than 2\ :sup:`24`, which no tenant with due
  work can reach. Otherwise it keeps its own virtual time. Idle time so earns
  no credit, also in a slice that served nothing while the merge served the
  others, and a tenant that idled while the slice moved on by 2\ :sup:`31` or
  more is not taken for one far ahead. A slice with due work keeps its own
  frame, because two slices that run at their own rates with the expiry lanes
  not the bottleneck drift apart, and a resume at ``vt_system`` would put a
  tenant on the other slice's scale, far from the tenants it competes with.
* Floor sweep. In each sweep cycle of the port below, one tenant, in turn,
  is raised to ``vt_system - 2^30`` if it is behind that value. A sweep
  step whose tenant is written between its read and its write is dropped,
  and the tenant is taken again on the next round. ``vt_system`` is the
  virtual time of the last candidate that the merge took, across the four
  slices. Every tenant therefore stays within 2\ :sup:`30` of it, and the
  merge's comparisons between slices never reverse. A tenant raised by the
  sweep while idle still comes back at the slice time, not at the floor:
  the bench's ``time`` run ends with a phase (``+then=floor``) in which one
  tenant of each slice idles while its slice moves on by about
  1.16 x 2\ :sup:`30`, then competes with 12 tenants that kept up, 30
  timers each, and may take no more than 20 of its 30 in the first half of
  its slice's expiries.
* Charge by expiry. The stride charged at the pick pays for the first expiry
  of the turn. The walker reports each further expiry of the turn, and each
  report adds one more stride. A turn that finds nothing to expire is
  refunded its stride. A tenant therefore pays one stride for each expiry,
  however its timers are grouped in buckets, and the slice's expiries follow
  the weights (a tenant with weight 8 and four with weight 1, all
  backlogged, get 8/12 and 1/12 each).
* One stride a grant. A grant carries the stride that its tenant holds in the
  grant cycle, and every charge that belongs to the grant uses that stride:
  the pick's charge (from the recent slot, not from the stride register), and
  each further expiry and the refund, whose report from the walker carries
  the stride of the grant it belongs to. A stride write therefore changes
  only grants picked after it, also while grants picked before it are still
  queued in the walker or being walked, and the scheduler's time stays one
  stride above the last label of each turn that the labels step by. The
  recent picks carry the stride of their pick, so a stride write drops the
  tenant's recent picks as it drops its top entries, and the tenant competes
  again from the first pass that reads the new stride. The re-entry three
  cycles after the pick therefore holds unless the tenant's stride is
  written within those cycles.

Each expiry carries its tenant's virtual time at that expiry to the merge:
the first expiry of a turn carries the virtual time read at the pick, and
each further one adds a stride. A grant picked while an earlier grant of its
tenant is still being walked, or before that grant's further expiries have
reached the scheduler, read its virtual time too early, so the walker does not
take it as it is:

* a grant that follows on the same engine goes on from the virtual time that
  the grant before reached;
* a grant that waits on other engines of its tenant takes the virtual time
  that the last of them reached when it ends;
* a grant that a free engine takes after every engine of its tenant has gone
  idle goes on from the tenant's last time, if that lies ahead of the grant's
  own by less than 2\ :sup:`24`. A grant can wait in the scheduler's grant
  register for a hundred cycles or more while the walker has no free engine,
  and the engine that ended the tenant's last turn may serve another tenant
  by then, so the walker keeps the last time of each tenant in a table, one
  32-bit time a tenant. A turn that ends with at least one expiry writes its
  engine's time there in the cycle after it ends (at most one such turn ends
  in a cycle). The take reads the table, or the ending engine's own time if
  the turn ended in the cycle before, and the engine loads the later time in
  the cycle after the take, before its first expiry can be decided.

A tenant that the resume rule moved back to the slice time lies more than
2\ :sup:`24` below its last time, and a raise to the slice time or the floor
leaves the last time behind, so in both cases the grant's own time stands.
The labels of one tenant therefore rise by one stride an expiry and never step
back, and the merge sees the same virtual time that the scheduler charged.
One case is left: a last time kept over an idle spell in which the tenant's
own time moved on by nearly 2\ :sup:`32` (by raises to the floor) can read as
less than 2\ :sup:`24` ahead of the grant's, and the turn then starts that
much ahead of the scheduler's time, a lead that the resume rule allows a
tenant too.

Resumes and the floor sweep share one read and write port on the virtual
times. The port issues one operation a cycle, a resume while one waits, except
that one cycle in 16 goes to the sweep. A resuming tenant stays out of the
comparison until its new value is written, seven cycles after its rise, so
the 24 tenants of a slice whose timers fall due at one tick are all back
within about 35 cycles.

The top's merge takes, each cycle, up to two of the four slices' candidate
heads with the least virtual times (same modular comparison) and hands each to
an expiry lane with room, the least to lane 0 when both have room. A lane
without room never stops the other. ``vt_system`` is the virtual time of the
last candidate taken.

Wake handshake
--------------

Each slice gates its whole clock at its root. The top raises ``wake`` while it
holds anything for the slice or has command credits out, and sends a command
only while ``wake`` and ``awake`` are both high. ``awake`` comes from a
register behind the gate, so it is high only while the slice clock runs. The
slice drops ``awake`` only after ``wake`` has been low for the round trip
(``SLEEP_WAIT``, 4 cycles) and nothing is in flight, and its gate closes after
that.

The gate enable is the OR of the captured ``wake``, ``awake``, ``busy``,
``armed``, a busy expiry queue or outstanding candidate credits, the slice's
reset, the init pass, the BIST select and one more cycle after BIST is
deselected. The reset synchronizer and the registers that capture ``wake`` and
the BIST controls run on the free clock ahead of the gate. Note that a slice
with armed timers keeps its clock running to follow the ticks, so only a
slice without armed timers sleeps.

The slice's ``tick_count`` and ``tick_owed`` registers are behind the gate.
They load on the first gated edge, which is also the edge that sets
``awake``, so the first command after a wake never samples a stale tick.

With ``wake`` high, a slice raises ``awake`` exactly 261 ``clk`` cycles after
``rst_n`` is released: two edges of its reset synchronizer, the 256-cycle init
pass, and the three registers from the end of the pass to ``awake``.

Time crossing
-------------

``time_gray`` is captured on ``time_clk`` by a 48-bit register with no reset,
near the middle of the band. Because it has no reset, a time-domain reset
never changes more than one Gray bit at a time. The capture register feeds a
``tmr_sync`` into ``clk``, and the paths from capture to the first stage are
bounded by a maximum delay of 833 ps, which limits the bit skew at the
synchronizer to one core period. The synchronized value is converted to
binary.

``time_rst_n`` is released through ``tmr_reset_sync`` on ``time_clk`` and
then passed through ``tmr_sync`` into ``clk``.

The core accepts a synchronized time only if it equals the last accepted value
or that value plus one. Every ``tick_length`` accepted increments raise the
tick count by one. For any other value, and while the synchronized time reset
is asserted, the core holds the tick count and re-seeds. It takes the next two
successive samples that agree as the last accepted value, and counts no ticks
for the jump. After ``rst_n`` the tick count starts at 0 in the same way.

Clocking
--------

``clk`` enters at the south edge and runs up the lower vertical channel to the
die center. An H-tree from there reaches the four slice clock pins (each at
its slice's corner nearest the die center) and the band.

The layout builds it in this order (``flow/tmr_top/clock.tcl``). The trunk is
a buffer beside the pin and one at most every 116 um up the channel, ending in
the root at the middle of the four slice clock pins. The root drives two arms,
one on each side of the channel at the root's height, each of which drives a
leaf buffer just inside the band beside each of its two slice pins; the root
also drives the band's tap, below which the tree builder builds the band's
tree through its clock gates. The trunk, the root and the tap are fixed in
place, and the slice pins are off the clock net, while that tree is built. The top balances its slice-interface registers (those that
launch into a slice input or capture from a slice output) to the slices by
delay on the band's tap: one buffer at a time, while the mean clock arrival
at those registers and the mean arrival at the slice pins plus the slice's
mean insertion delay differ by more than half a step. The slice's insertion
delay is measured in the session that writes its slow-corner timing view.

Each slice gates its whole clock at its root, inside the slice, with one
``tmr_clock_gate`` (``ICGx2_ASAP7_75t_L``) under the wake handshake. The
gate's test enable is ``test_mode``, so the gate is open in scan. Below it the
slice's tree is one balanced tree for registers and macros. The SRAM clock
pins hang on the register tree, each behind a buffer of its own beside the
pin that is fed at the level of the nearest register leaf, since a macro clock
pin loads a leaf like fifty flops. The macros' clock-to-output (218 ps)
and setup (50 ps) are part of the ordinary path budgets. Synthesis infers
fine-grain gates on register banks with enables.

The 60 ps limit binds the tree's own nets more than its leaves. At the slow
corner a BUFx12f drives about 60 um of M5 clock wire and a few large buffer
inputs within that slew, so no two cells of a tree are more than 60 um apart.
With the tree builder's own spans, branch nets and the clock pins of widely
spread gates saw up to 79 ps (run 41). The shorter spans add about 60 ps of
insertion delay to the slice, which the top's band absorbs by its balancing.
Each memory's clock buffer is a BUFx12f, since a BUFx8 left 59 ps at the
memory's 25 fF clock pin.

The top balances the clocks of its slice-interface registers to the slices'
insertion delay, so the registers on both sides of a slice port see nearly
the same edge. Every clock pin in the tree must see a slew of at most 60 ps at
the slow corner.

``time_clk`` enters at the north edge, runs down the upper channel and clocks
only the capture register and the time-domain reset synchronizer. ``tck``
enters at the south edge and clocks only the TAP. Each of the two has a buffer
beside its pin, so that its tree's root is not driven over the 80 to 90 um
from the die edge by the outside driver alone.

Floorplan
---------

The top is near square, with the four slices in a 2 × 2 arrangement and a
horizontal logic band between the upper and lower rows. The band runs the full
width and holds all top logic: ingress and configuration with the tenant
table at the west end, the merge in the middle, the expiry FIFOs at the east
end, and the time logic below the north channel. The vertical gaps between
the left and right slices, above and below the band, are plain channels. The
upper one carries the time bus from the north edge, and the lower one the
clock and test signals from the south edge. Inserts, configuration and
acknowledges sit on the west edge of the band, expiries on its east edge.

All slice ports are on the slice's band-facing edge. The slice is drawn once
with that edge south and its clock pin at the south-east corner, and is placed
R0 (upper left), MY (upper right), MX (lower left) and R180 (lower right).
Slices route on M1 to M6. Over a slice the top has only M7, which is vertical,
so every horizontal top route runs in the band.

Slice size
~~~~~~~~~~

The slice's starting utilization is 62%, counting cells and macros over the
core. The macro area is taken from the LEF outlines:

.. list-table::
   :header-rows: 1
   :widths: 28 10 24 20

   * - Macro
     - Count
     - Outline (um)
     - Area (um²)
   * - ``fakeram_256x128``
     - 8
     - 16.72 × 84.0
     - 11,235.84
   * - ``fakeram_256x64``
     - 4
     - 16.72 × 42.0
     - 2,808.96
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 × 33.6
     - 561.79
   * - Total
     - 14
     -
     - 14,606.59

The first estimate of the cell area is 7,000 um² (about 60,000 placed cells
at 0.117 um² each). The core must then be
(7,000 + 14,607) / 0.62 = 34,849 um².

The width is set by the macro row at the far edge. The macros take the two
edges away from the band and from the die center (north and west in the R0
drawing), with their pins, which lie on M4 along one long side, facing the
logic:

* The four pool macros stand in one column on the west edge, pins east,
  16.72 um wide and 168.0 um tall.
* The eight bucket-head macros stand along the north edge in four
  back-to-back pairs, pins facing outward, 4 × 33.44 = 133.76 um wide and
  84.0 um tall.
* The two leaf macros stand as one back-to-back pair at the east end of that
  row, 16.72 um wide and 33.6 um tall.

Across the north edge this is 16.72 + 133.76 + 16.72 = 167.20 um of macros
and six pin-access channels, one in front of each group of pins. With a 2 um
halo on each macro, each channel must be at least 4.0 um wide, so the slice
must be at least 167.20 + 6 × 4.0 = 191.2 um wide. It cannot be much wider
either, because the pool column (168.0 um) and the port registers at the band
edge must fit in the height, and a width of 195.8 um would leave only 178 um.
The width is set to 3,593 sites of 0.054 um, 194.022 um, which makes each
channel 4.47 um. The height is then 34,849 / 194.022 = 179.6 um, rounded up to
666 rows of 0.270 um, 179.82 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Slice core
     - 194.022 × 179.82 um (3,593 sites × 666 rows)
   * - Core area
     - 34,889 um²
   * - Starting utilization
     - 21,607 / 34,889 = 61.9%
   * - Pool column
     - 168.0 of 179.82 um, 11.8 um left at the band edge
   * - Pin channels in the north row
     - 4.47 um, two halos wide, so no cells sit between the macros
   * - Logic region below the north row
     - about 175.3 × 93.8 um, 16,400 um², 43% filled by the estimated cells

The logic lies below the north row and east of the pool column, and some
can use the space below the leaf pair. The insert
pipeline and the port registers lie along the band edge, the scheduler in the
middle, and the walker between the pool and the bucket heads. The slice has
331 port pins, which are placed on M5 at 0.192 um (four tracks) along the band
edge east of the pool column and take about 64 um of it.

Band, channels and die
~~~~~~~~~~~~~~~~~~~~~~

The band's height is set by its tallest macro, the 42.0 um tenant table, which
has no legal orientation that makes it shorter. With a 2 um halo above and
below (46.0 um) and a routing corridor of about 6 um beside it for the
horizontal routes from the west ports, the band is 193 rows, 52.11 um. The
expiry FIFO macros (33.6 um) fit the same band.

The vertical channels must be at most 12 um wide. They are 222 sites,
11.988 um.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Derivation
   * - Die width
     - 2 × 194.022 + 11.988 = 400.032 um
   * - Die height
     - 2 × 179.82 + 52.11 = 411.75 um (1,525 rows)
   * - Die area
     - 164,713 um²

The slices sit 1.08 um inside the die edge. The west edge of the band carries 232 pins
(the two command lanes and the two acknowledge lanes) on M4, and the
east edge 132 pins on the same layer. The 50 time pins enter through the
north end of the upper channel and the 41 clock, reset and test pins through
the south end of the lower channel, on M5.

These sizes rest on an estimate. The first synthesis replaces the cell area,
and the slice and die are derived again from the frozen netlist at RTL freeze,
in the section `Frozen outline`_.

Frozen outline
~~~~~~~~~~~~~~

The RTL froze at commit ``da7e3fd``. Its synthesis (the build of run 37)
gives these figures, from which the flow derives the outline:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Slice netlist
     - 89,883 cells, 15,721 of them registers
   * - Slice cell area
     - 13,476.6 um², counting the scan flops that replace the plain ones
   * - Slice macro area
     - 14,606.6 um² (14 macros, table above)
   * - Slice core at 62% starting utilization
     - (13,476.6 + 14,606.6) / 0.62 = 45,295 um², 21.0 um wider than
       tall (two slices and a channel across equal two slices and the band
       up): 223.614 × 202.770 um (4,141 sites × 751 rows), 45,342 um²,
       starting utilization 61.9%
   * - Slice die
     - 225.774 × 204.930 um (a 1.08 um margin around the core)
   * - Top die
     - 2 slices and a 9.978 um channel across, 2 slices and a 52.086 um
       band up: 463.752 × 464.130 um, 215,241 um²
   * - Top netlist
     - 26,651 cells, 10,552 of them registers, with the slices as macros

The die area, 215,241 um², is the outline that later work holds as a goal.
The planned figures above (a 400 × 412 um die) rested on 7,000 um² of slice
cells; the frozen netlist has nearly twice that, at 24 tenants a slice.

Power grid
----------

VDD bumps lie on a 50 um grid over the whole die, at x and y equal to
25.28 + 50k um from the die's corner, and VSS bumps on the same grid offset
by 25 um in x and y. Every grid point at least 10 um inside the die edge
carries a bump, which on the frozen 463.8 um die gives 81 VDD and 81 VSS
bumps. M8 and M9 carry two VDD and two VSS straps every 10 um (1.5 um wide,
1.0 um apart, in the order VDD VDD VSS VSS), so that a strap of each net runs
under the centre of each of its bumps and two more under its pad. A bump is a
pad about 16 um wide, and sign-off takes four feed points, 4 um apart, along
each M9 strap of the bump's net under the pad (``signoff/tmr_top.bumps.toml``,
written by ``scripts/power_sources.py`` from the grid). M7 straps, 0.544 um
wide, carry a strap of each net every 2.56 um over the slices, down to the
slices' M6 supply pins with a via array at every crossing, and every 5.12 um
over the band and the channels. Inside a slice the grid uses M1 to M6, with M1 rails under the cell
rows and M5 and M6 straps that also reach the macros' M4 supply pins.

The grid over the slices is sized from the slices' current. A slice draws
87.3 mW at full load (run 41), 125 mA at 0.7 V over 46,268 um², or 2.7 uA per
um². Each bump therefore feeds about 6.8 mA over its 50 × 50 um cell, and
the whole engine 383 mW, 547 mA over 81 bumps of each net. M8 and M9 are
0.40 ohm per square, and each carries current one way only, so a mesh of
straps of width w at pitch p acts as a sheet of 0.40 × p / w ohm per square
in its direction. With 1.6 um straps every 10 um (2.5 ohm per square), the
spreading from the pads, the M7 straps at 5.12 um and the M6 pins together
dropped 2.88% in the sign-off analysis once the slices' current was counted
(run 44). Two straps of 1.5 um every 10 um give 1.34 ohm per square, which
the wide-metal spacing of 1.0 um allows, and M7 at twice the density over the
slices halves the distance along their M6 pins to the next via. The top's
signals cross the slices only on M7 and need few tracks there (the time bus
and the clock tree run in the channels). Over the band, where the FIFOs' pins
need the routing room, M7 keeps its 5.12 um pitch.

The sign-off analysis draws each slice's whole current at the middle of each
of its 47 M6 supply pins, that is on one line down the slice's centre, while
a real slice draws it along its straps. ``scripts/ir_spread.sh`` solves the
top's grid with each slice's current spread along its straps instead. Both
must stay within the top's limit.

The static IR limit is 3% at 1.25 times the full-load power. Because static
drop scales with current, this is 3% / 1.25 = 2.4% at the measured full-load
power. The drops of the two levels add, so the limit is split. The split
follows the measured drops: the slice's own drop is 0.35% at its 87.3 mW
(run 41), while the top, once each slice's current is drawn at its supply
pins, carries nearly all of the engine's 383 mW through its M9 to M7 grid
(2.88% on the grid of run 44). The slice's share is therefore 0.5% and the
top's 1.9%, which still add to 2.4%:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Level
     - Measured from
     - Limit at full-load power
   * - ``tmr_slice``
     - slice supply pins to every cell and macro pin
     - 0.5%
   * - ``tmr_top``
     - bumps to every top cell and slice supply pin
     - 1.9%

Full load means all four slices inserting and draining at full rate. For the
IR analysis every macro is taken to draw its full figure, an access in every
cycle at 1.2 GHz:

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 19 19

   * - Macro
     - Power
     - Per slice
     - In the top
     - Total
   * - ``fakeram_256x128``
     - 1.4 mW
     - 8, 11.2 mW
     - 0
     - 44.8 mW
   * - ``fakeram_256x64``
     - 0.9 mW
     - 4, 3.6 mW
     - 1, 0.9 mW
     - 15.3 mW
   * - ``fakeregfile_128x64``
     - 0.7 mW
     - 2, 1.4 mW
     - 2, 1.4 mW
     - 7.0 mW
   * - All macros
     -
     - 16.2 mW
     - 2.3 mW
     - 67.1 mW

These macro figures are assumptions for abstract macro models, so every IR
figure that uses them is an estimate.

Power budgets
-------------

Power is measured from gate-level activity of the final netlists with
parasitics, standard cells only. The activity comes from the testbench runs
``workload``, ``partial`` and ``idle``, each over the window that the run
prints, and the two ratios are taken against the full-load figure.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - State
     - Activity
     - Limit
   * - Full load
     - all four slices inserting and draining at full rate (two inserts and
       two expiries per cycle)
     - reference
   * - Partial load
     - one slice's tenants at a quarter of that slice's full rate (0.125
       inserts and 0.125 expiries per cycle), the other slices idle
     - at most 35% of full load
   * - Idle
     - no armed timers and no traffic, while NIC time runs and ticks are
       counted
     - at most 15% of full load

In idle every slice clock is stopped at its root and no SRAM enable is
asserted outside BIST. At partial load the loaded slice's clock runs nearly
every cycle, so its fine-grain gates decide the 35% ratio.

Test
----

Full scan uses multiplexed scan flops and 16 chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 11 run through the slices, three in each
(chains 3s to 3s+2 in slice s), and chains 12 to 15 through the top. The
scan flops are swapped in after the floorplan, and the chains are stitched by
location after a first global placement. No chain mixes clocks, so no chain needs a lockup
latch: the top's ``time_clk`` flops have a chain of their own. The TAP and the reset synchronizers stay off the chains, and no chain
ends on a synchronizer's first stage. ``scan_en`` gets its own buffer tree.
In ``test_mode`` the reset synchronizers pass the pin reset straight through
and each slice's root clock gate is open. The clock gates that synthesis adds
take their test enable from ``scan_en``, so they are open while the chains
shift and follow their enables in capture.

The TAP starts memory BIST. Writing ``BIST_CTRL`` selects BIST and starts it.
The select and a start toggle cross into ``clk`` through ``tmr_sync``, the top
makes a one-cycle start pulse, and each slice captures both on its free clock.
Each of the five engines runs March C- (10 operations on 256 addresses) on all
of its macros at once at core speed and finishes 2,563 cycles after the start.
The done and fail bits cross back into ``tck`` inside the TAP, and the top
raises each done bit two cycles after its fail bit, so that the fail bit is
settled at the TAP first. Two bench runs take BIST through the TAP, on the
RTL and on both netlists. One runs it with clean memories and then with a
stuck bit in one leaf memory of slice 0 and one pool memory of slice 2 and a
coupling fault in the top's tenant table that only the last read finds, which
must fail slices 0 and 2 and the top and no other unit; the other runs it
with a stuck bit in every 256x64 macro.

Resets
------

The minimum lengths, the port behaviour and what a reset of one domain alone
does are given in ``doc/interface.rst`` (section Resets). Inside the design
each reset clears the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Clears
   * - ``rst_n``
     - Every control register of the top and the slices: lane queues,
       credits, reorder buffers, merge buffers, expiry FIFO pointers, the
       free map (all entries free), armed counts, drain positions, resume
       pointers, the grant queue, the pool scoreboard, summary bits, virtual
       times (0), strides (65535), enables (1), quotas (1024), tick length
       (2000), the tick count and owed ticks (0), the time accept state
       (unseeded), and the BIST engines' done and fail bits. The init pass then writes empty heads, clear leaf words and
       the tenant table's reset values. The pool words and the FIFO contents
       are not cleared, because liveness comes from the free map and the
       FIFO pointers.
   * - ``time_rst_n``
     - the time-domain reset synchronizer only. In ``clk`` it holds the tick
       count and forces a re-seed. The capture register has no reset.
   * - ``trst_n``
     - the TAP state, the instruction register (IDCODE) and ``BIST_CTRL``
       (0), as soon as it falls. Clearing the BIST select hands the memories
       back to the functional logic.

The pin of ``rst_n`` feeds each slice's reset pin directly, and each slice
synchronizes it. Its assertion is asynchronous; its release is bounded to one
core period from the top's pin to every synchronizer, split as 600 ps at the
top (pin to the slices' pins) and 233 ps in the slice (its pin to its
synchronizer), which flat timing across the levels checks.

The 8-cycle minimum of ``rst_n`` covers the synchronizers between the pin
and each slice and the opening of each slice's clock gate, and leaves every
register behind a gate at least two clock edges with its reset asserted. The 3-cycle minimum of
``time_rst_n`` (12 ns) lets the synchronized time reset cross into ``clk``
reliably.

Reset tests
~~~~~~~~~~~

Every bench run applies the three resets together at power-on. The
``+test=resets`` run starts from random register values
(``+verilator+rand+reset+2`` among its arguments), keeps ``tck`` idle and
releases each reset at exactly its minimum length. The other runs start from
zeros and hold ``rst_n`` for about 35 cycles. The slice's sign-off makes the
same runs.

In every run the bench checks that ``cmd*_ready``, ``ack*_valid`` and
``exp*_valid`` are low from 1 ps after ``rst_n`` falls and at every ``clk``
edge while it is low, and from the third edge that the lane data is 0. After
the release no valid may rise before the lanes are ready, and they
must be ready within 3,000 cycles. A command accepted before ``rst_n`` must
get no acknowledge, and a timer armed before it must not expire. The bench
counts no NIC time while ``time_rst_n`` is asserted, so a tick counted during
a time reset shows as an early expiry.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case
     - Run
     - Test and check
   * - ``rst_n`` alone in traffic, at its minimum and at a random length
     - ``resets``
     - ``reset_in_traffic`` for 8 cycles, then for 9 to 41 cycles, at a
       random phase with random commands and 12 armed timers
   * - Access in the first cycle after ``rst_n``
     - ``resets``
     - ``reset_in_traffic`` offers a tick length write and an insert before
       the release. Both must be taken and answered.
   * - ``time_rst_n`` alone in traffic, at its minimum and at random lengths
     - ``time``
     - ``test_time`` makes 24 time resets, 8 of them of 12 ns and the rest
       up to 20 ns. Commands, acknowledges and expiries must go on.
   * - Access in the first cycle after ``time_rst_n``
     - ``resets``
     - ``time_reset_alone`` ends a 12 ns reset 50 ps after a ``clk`` edge and
       offers an insert in the next cycle.
   * - ``time_rst_n`` in each cycle of the ``time_clk`` to ``clk`` crossing
     - ``time``
     - ``test_time`` starts its resets from 0.05 to 4.85 ns after a
       ``time_clk`` edge, in steps of one ``clk`` cycle and of 0.21 ns.
   * - ``trst_n`` alone, during a scan and with core traffic
     - ``resets``
     - ``tap_reset_in_scan`` holds it for 2 ``tck`` cycles in an IDCODE
       shift. The core traffic must see no change.
   * - Access in the first cycle after ``trst_n``
     - ``resets``
     - TMS is low from the first ``tck`` edge, then IDCODE and BYPASS must
       read correctly and ``tdo`` must hold outside the shift states.
   * - All three together at their minimum lengths, and at random lengths
       and starts
     - ``resets``
     - ``all_resets`` with armed timers and with commands offered before
       ``rst_n`` ends, then an IDCODE read
   * - All three together from a random start, at their minimum lengths
     - ``resets``
     - The power-on resets, with no ``tck`` edge until ``check_power_up`` has
       seen the lanes ready within 300 cycles, every tenant's registers at
       their reset values and two timers on every tenant each expire once.
       BIST is then selected, and ``BIST_STATUS`` must read 0.
   * - All three together with ``tck`` stopped and the BIST select set
     - ``resets``
     - ``power_up_mid_run`` selects BIST (and starts it half the time), stops
       ``tck`` and asserts the three. ``tck`` then stays idle with ``trst_n``
       low, or starts 40 ns after the assertion, after ``rst_n`` has ended.
       ``check_power_up`` follows in both.
   * - Each reset alone from a random start
     - none
     - Not tested, because the three must be asserted together at power-up
       (``doc/integration.rst``, section Resets)
   * - ``rst_n`` in each cycle of the time crossing
     - ``resets``
     - ``reset_time_sweep`` starts an 8-cycle ``rst_n`` in each of the 9
       ``clk`` cycles from a ``time_clk`` edge to the tick count, in traffic
       and with an access in the first cycle after it.
   * - ``rst_n`` in each cycle of the BIST select's crossing from ``tck``
     - ``resets``
     - ``reset_in_bist_select`` starts an 8-cycle ``rst_n`` 0 to 5 ``clk``
       edges after the update of ``BIST_CTRL = 01``. The TAP still holds the
       select, so the lanes must stay not ready for 400 cycles after it.
   * - ``trst_n`` in each cycle of the BIST select's crossing
     - ``resets``
     - ``reset_in_bist_select`` starts a 20 ns ``trst_n`` 0 to 5 ``clk`` edges
       after the update. ``BIST_CTRL`` must then read 0, and after
       ``rst_n`` the lanes must take commands.
   * - ``rst_n`` in the status crossing into ``tck``
     - ``bist_fault``, ``bist_isolated``
     - ``leave_bist`` holds ``rst_n`` for 8 cycles after each BIST run with
       BIST still selected, and ``BIST_STATUS`` read from the first ``tck``
       cycle after it must be 0. Each run tests one phase, because each
       phase needs a BIST run of 2,563 cycles.
   * - ``rst_n`` or ``trst_n`` in each cycle of the BIST start's crossing
     - none
     - Not tested. The specification does not say whether a start in flight
       at a reset runs.

Cell budget
-----------

The plan is about 60,000 placed cells in each slice and 25,000 in the top,
265,000 in all. Placement adds tap cells, hold buffers on about 1,700 macro
inputs in each slice, and the clock tree, 13 to 15% over the synthesized
count. Size is therefore judged on placed cells:

1. The first synthesis counts the cells of the slice and the top at
   ``TENANTS = 64``.
2. The expected additions (13 to 15%) are added to that count.
3. ``TENANTS`` is set within 24 to 64 to come nearest 265,000 placed cells.
   If one level would exceed about 110,000 synthesized cells, the limit at
   which sign-off fits this machine on ASAP7, ``TENANTS`` may go below 24.
4. The first placement confirms the count, and ``runs/`` records it.

The first synthesis gave about 98,000 cells for the slice at 64 tenants
(run 1), and the slice with its eight walk engines 132,807 (run 14), against
the plan's 60,000. Run 17 then sized the engine from syntheses of the slice at
three tenant counts:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Tenants a slice
     - Slice, synthesized cells
     - Engine, placed cells
   * - 64
     - 132,807 (run 14)
     - about 636,000, four slices as placed in run 15 (151,350 cells) and
       the top
   * - 32
     - 92,202 (trial synthesis)
     - about 443,000, four slices at run 17's ratio of placed to
       synthesized cells (1.12) and the top
   * - 24
     - 83,863 (run 17)
     - 406,575 as placed in run 17 (4 × 93,971 + 30,691)

Only part of the slice scales with tenants. From 64 to 32 tenants the slice
loses 40,605 synthesized cells, about 1,270 a tenant, and from 32 to 24 a
further 8,339, about 1,040 a tenant. The per-tenant state scales (virtual
time and stride, drain position, resume pointer, armed count, enable, quota
and summary bits), and so does the scheduler's tree over it, which has one
merge stage fewer at 32 tenants and below. At the lower rate the 24 tenants
account for about 25,000 of run 17's 83,863 cells. The other 58,800 or so do
not depend on the tenant count: the eight walk engines, the bank queues with
their held words, and the 1,024-entry free map with its allocator.

Every value in the accepted range therefore leaves the engine far above
265,000 placed cells, and 24 comes nearest. ``SLICE_TENANTS`` is 24, the
lowest accepted value, and the engine serves 96 tenants. At 24 tenants the
slice also stays below 110,000 synthesized cells.

The planned size is corrected to the count of the final layouts at 24
tenants. The RTL with the busy rule (`Scheduler`_) synthesizes to 103,220
cells a slice, and the final layouts of run 69 hold 125,161 cells in each
slice and 40,284 in the top. The busy rule's leaf offsets and second order
compares added about 6,800 synthesized cells to each slice (run 69), the tie
order's compares about 5,500 (run 68), the walker's table of tenants' last
times about 3,900 (run 65), and the routed ECO's hold buffers in both levels
and its larger clock drivers in the slice add the rest:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Requirements' estimate
     - Planned size
   * - Slice, placed cells
     - about 60,000
     - 125,161 (run 69)
   * - Top, placed cells
     - about 25,000
     - 40,284 (run 69)
   * - Engine, placed cells
     - about 265,000
     - 4 × 125,161 + 40,284 = 540,928, about 541,000

The design is neither padded nor cut to meet either figure. The size stays
open against the requirements' estimate.

Targets
-------

Timing holds at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Value
   * - Core period
     - 833 ps
   * - Setup and hold uncertainty
     - 25 ps and 10 ps
   * - Input delay on the command lanes
     - 375 ps
   * - Output delay on the expiry and acknowledge lanes
     - 330 ps
   * - Ready ports of every lane
     - as the lane's data, 375 ps in and 330 ps out
   * - Other ports
     - 40% of their clock's period
   * - Time bus bit skew
     - within one core period (833 ps)
   * - Clock slew at every clock pin
     - at most 60 ps
   * - SLVT cells
     - at most 25% of cells, LVT unrestricted
   * - Slice starting utilization
     - 62%
   * - Channels between slices
     - at most 12 um
   * - Static IR drop
     - 3% at 1.25 × peak, 0.5% slice and 1.9% top at full-load power
   * - Idle standard-cell power
     - at most 15% of full load, no SRAM enable outside BIST
   * - Partial-load standard-cell power
     - at most 35% of full load
   * - Insert and expiry rates at full load
     - at least 2.0 per cycle each
   * - A picked tenant competes again
     - within 6 cycles of its pick
   * - Next nonempty bucket's head read
     - within 6 cycles of the previous bucket's last entry
