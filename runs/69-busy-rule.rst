Run 69: the busy rule
=====================

Run 69 laid out both levels with the scheduler's busy rule, from a fresh
clone of commit ``7f44f2f`` with an empty build folder and an empty HOME, and
judged them with the sign-off command's whole run at each level and the
project's own checks. The flow ran with 8 threads.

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

Commit ``0aec81a`` adds a floor phase to the ``time`` run (``+then=floor``):
in every slice one tenant idles while another drains 19,000 timers at weight
1 (about 1.16 x 2\ :sup:`30` of virtual time) and eleven more take one timer
a round, then all 13 get 30 timers due at one tick. The idle tenant takes 14
to 16 of its 30 in the first half of its slice's 390 expiries, over seeds 1
to 7 (24 slice figures). With the resume rule's raise taken from the
tenant's time instead of the slice time's it takes 30 in every slice (an RTL
copy with the two arms swapped), and 24 to 30 in slice 3 with the sign-off's
drawn mutant 93 in the synthesized RTL; the check fails above 20. A first
form of the phase, with one busy and one idle tenant in a slice, did not
tell the two apart: with 8 engines both are served whatever their times.
The run takes about 20 s in Verilator. With it the top's control-logic
mutants pass (14 of 20, against 13 of 20 before).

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

The first whole runs (from 18:55, slice ``-j 5`` and top ``-j 4`` side by
side) were stopped unfinished at 20:45; the slice had passed 20 checks and
the top 6. The runs below judged the same layouts again in a clone of the
repository, one level at a time, with ``--record``.

* Slice, whole run at commit ``c0f508a`` (``-j 5``, 21:27 to 00:38, beside
  the bench and mutant work of this run): 22 checks passed, among them
  bench (15 runs), coverage (99.76% of lines, 99.73% of branches), gatesim
  (24 of 24), equiv, lvs, drc (0 violations in the 97 sampled windows),
  routing, power (89.25 mW at TT, 53.66 mW of it in the memories), ir
  (0.344%), electrical, and slack in every mode and corner (setup +14.6 ps
  at SS, hold +12.4 ps at FF). Mutants stayed open at 21 of 30 over all
  modules (5 others proved equivalent) and passed in control logic (15 of
  20). Clocks, sdc, constrained and exceptions failed because the timing
  audit of the func mode at SS had not finished after the 60 minutes that
  the command allows by default (its report had grown to 4.3 of the 5.8 MB
  that run 67's audit wrote in 80 minutes). Verdict SIGNOFF FAIL.
* Slice, those four checks again at commit ``fd4a652`` with ``patience =
  5`` in a run of their own (``--only clocks,sdc,constrained,exceptions``,
  ``-j 2``, from 00:40): the func audit at SS ended after 70 minutes
  (02:57); the shift audit was still running when this record was written,
  so these four checks stay unjudged for run 69.
* Top, whole run at commit ``fd4a652`` (``-j 5``, 00:40 to 03:31): 26
  checks passed: bench (17 runs, with the floor phase), coverage (99.73% of
  lines, 98.43% of branches), gatesim (24 of 24; the ``time`` run with its
  floor phase takes 52 to 163 s on the netlists), equiv, crossings, lvs, drc
  (0 violations in 442 sampled windows), routing, macros, power (390.65 mW
  at TT, 373.63 mW of it in the slices and memories), ir (1.35%), clocks
  (clock slew 24.9 ps, port skew 17.3 ps), sdc, constrained, exceptions,
  electrical, and slack in every mode and corner (setup +4.7 ps at SS, hold
  +15.2 ps at FF). Mutants stayed open at 22 of 30 over all modules and
  passed in control logic (14 of 20). Levels failed: the slice's report of
  its whole run says FAIL. Verdict SIGNOFF FAIL.
* Idle and partial load (``--only power``): slice 2.02 mW idle and 88.62 mW
  partial (macros 1.80 and 53.58 mW), top 379.44 mW idle and 381.21 mW
  partial, each with the slices counted as the command counts them.
  Engine standard cells (``scripts/power_ratios.py``): 159.36 mW at full
  load, 6.78 mW idle (4.3%, limit 15%) and 43.35 mW partial (27.2%, limit
  35%).
* The top's static IR with each slice's current spread along its M6 straps
  (``scripts/ir_spread.sh``): 0.788% on VDD and 0.709% on VSS, at a
  ``u_expiry1`` memory, against 1.9%.

The slice's run list does not hold ``+then=floor``, so the bench change of
commit ``0aec81a`` does not change what the slice's run simulated.

Own checks on run 69's layouts (``make own-checks``, one at a time beside the
first runs): every scan chain shifts (slice 5,646, 5,646 and 5,645 flops; top
3,459 three times and 48), no control output is unknown after reset, both
levels are EQUIVALENT, SLVT 0% at both levels, flat timing +14.6 ps setup at
SS and +14.6 ps hold at FF in the worst mode, the clock slew at every tree
pin at most 59.6 ps at SS, a picked tenant back in the comparison within 2
cycles, the next head read within 20 cycles raw (listed), labels step at
least one stride under held credits, and the scheduler's time one stride
above the last label after stride writes. ``make early`` and ``make
check-route`` pass at both levels (the routed-layout check reads +6.0 ps
setup at the slice and +8.4 ps at the top, at SS).

Not run for run 69: ``make handoff-check``.
