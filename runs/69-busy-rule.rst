Run 69: the busy rule
=====================

Run 69 laid out both levels with the scheduler's busy rule and signed them off
with the sign-off command's whole run at each level, from a fresh clone of
commit ``7f44f2f`` with an empty build folder and an empty HOME. The flow ran
with 8 threads; the slice's whole run (``-j 5``) and the top's (``-j 4``) ran
side by side, with the project's own checks one at a time beside them.

The faults
----------

Two faults of run 68's RTL were found by running the engine against the
interface, the targets and the requirements (design review rows 42 and 43).

* One due timer per tenant with unequal weights. The scheduler granted a
  tenant again while its grant sat in the grant register or was walked: from
  its recent slot, within the slip of one weight-1 stride past a lower bound,
  and after each empty grant's refund. With one timer a tenant those grants
  found nothing and took grant slots and engines. The capacity run's new
  bursts gave 0.291 to 0.426 expiries a cycle per slice at weights 1 + 10 i
  and 0.434 to 0.533 at random weights, against at least 0.5.
* A burst of 3,600 equal-weight timers, about 37 a tenant, all due at one
  tick. A tenant's charges lag its turns in flight, so a tenant with a long
  list was picked again while its earlier turns were queued or walked, took
  several turns at once and ran up to 24 expiries ahead of a tenant of its
  slice that still had timers.

Both tests were added to the bench first and failed on run 68's RTL (capacity
seed 5: 7 errors; fairness seed 9: a spread of 24 against 16).

The change
----------

* A tenant is busy while its grant is in the grant register, in the cycle
  after the walker takes it, and while an engine serves it, until that turn
  has decided half of its entries with the list going on. A busy tenant is
  not granted again; an assertion holds it.
* The tree orders a busy tenant 2^16 above its time and its entry only
  bounds, so a tenant less than 2^16 above it passes it. The top node orders
  its inputs against the recent slots, which hold busy tenants, by the same
  offset. A turn that shows more work gets one follow-up grant in its
  engine's follow-up slot.
* Timing. The first layout of the change (commit ``215acf1``) missed setup in
  the routed slice by 51.4 ps, from the grant register's tenant decode
  through the busy flag and the leaf offset into the bottom nodes. Taking all
  busy flags a cycle late at the leaves (``f63b466``) routed at +6.6 ps, but
  a tenant came back a cycle after its turn ended, and the capacity run of
  seed 5 took 1.995 inserts a cycle with the expiry lanes held. Commit
  ``7f44f2f`` takes the walker's flags as they are and only the grant
  register's decode a cycle late; the lag at a grant's start is covered by
  the stale rule, since a pass that reads a tenant in the cycle after its
  pick reads its time before the charge. Seeds 1, 2 and 5 of the capacity run
  then take 2.000 inserts a cycle.

Bench
-----

Every run of the bench's run list passes on commit ``7f44f2f``'s RTL
(Verilator, the sign-off run list), and the slice bench's five runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 68's RTL
     - Run 69's RTL
   * - one due timer per tenant, per slice (least of bursts and ticks)
     - 0.553 to 0.597
     - 0.654 to 0.660
   * - bursts at weights 1 + 10 i
     - 0.291 to 0.426
     - 0.654 to 0.670
   * - bursts at random weights 1 to 255
     - 0.434 to 0.533
     - 0.663 to 0.676
   * - even burst: most expiries a tenant ran ahead of one of its slice
     - 24
     - 8
   * - even burst: expiries a cycle over expiries 300 to 3,300
     - 1.992
     - 2.000
   * - shares in a slice, weight 8 and the four of weight 1
     - 0.649, 0.085 to 0.089
     - 0.644, 0.089
   * - shares across slices (8:1)
     - 0.889 / 0.111
     - 0.887 / 0.113
   * - idle-slice credit: expiries of the two tenants in 600
     - 299 / 301
     - 301 / 299

``+test=fairness +then=labels`` fails its merge-order checks on 8 of the 13
seeds of design review row 40 (4 on run 68's RTL). A trace of seed 11 on
commit ``215acf1`` shows a slice whose one backlogged tenant walks one list at
8 expiries in 29 cycles, on both RTLs, while the expiry FIFO takes words
faster after its filler drains; the merge then takes the other slice's head.
The row stays open.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage, slice
     - setup ps
     - hold ps
     - cells
   * - 7_detail_place
     - +2.7
     - +26.1
     - 111,319
   * - 8_clock_tree
     - +0.7
     - +20.0
     - 122,016
   * - 9_route
     - +8.4
     - +20.0
     - 124,969
   * - 9_eco
     - +7.1
     - +20.0
     - 125,161

.. list-table::
   :header-rows: 1

   * - Stage, top
     - setup ps
     - hold ps
     - cells
   * - 7_detail_place
     - +51.1
     - +46.0
     - 29,957
   * - 8_clock_tree
     - -77.0
     - +6.5
     - 32,473
   * - 9_route
     - -34.5
     - +10.0
     - 34,229
   * - 9_eco
     - +2.4
     - +18.0
     - 40,284

The slice's starting utilization is 65.54% at the frozen outline (63.96% in
run 68), 66.8% placed and 69.5% routed; the starting figure stays listed. The
slice's placed setup is met, so its pending row is dropped.

Sign-off
--------

The whole runs started at 18:55 (slice) and 18:57 (top) and had not ended
when they were stopped at 20:45, unfinished.
What they had judged by then, read from their logs:

* Slice: lvs, bench (15 runs), coverage, rtl, equiv, crossings, grid,
  placement, power, macros, ir, electrical, parasitics, slack (60 of 60
  items in every mode and corner), corners, gatesim (24 of 24) and routing
  passed, with size, structure and design. Not judged: drc, clocks, sdc,
  constrained, exceptions, mutants, goals and record. The slice's figures
  of run 68 in ``runs/signoff.csv`` stay as they were.
* Top: size, structure, design, equiv, crossings (10 of 10, with the TAP
  reset's entry) and grid passed. Every other check, bench and slack among
  them, had not been judged.

Own checks on run 69's layouts (``make own-checks``, one at a time beside the
runs): every scan chain shifts (slice 5,646, 5,646 and 5,645 flops; top
3,459 three times and 48), no control output is unknown after reset, both
levels are EQUIVALENT, SLVT 0% at both levels, flat timing +14.6 ps setup at
SS and +14.6 ps hold at FF in the worst mode, the clock slew at every tree
pin at most 59.6 ps at SS, a picked tenant back in the comparison within 2
cycles, the next head read within 20 cycles raw (listed), labels step at
least one stride under held credits, and the scheduler's time one stride
above the last label after stride writes. ``make early`` and ``make
check-route`` pass at both levels (the routed-layout check reads +6.0 ps
setup at the slice and +8.4 ps at the top, at SS).

Not run for run 69: the idle and partial power runs, the power ratios, the
top's IR with the slices' current spread, and ``make handoff-check``.
