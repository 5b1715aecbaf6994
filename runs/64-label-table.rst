Run 64: the tenant's last time in the walker
============================================

Design review row 28 left one case of a tenant's labels stepping back. The
scheduler picks a grant while the walker has no free engine, and the grant
waits in the scheduler's grant register while the tenant's earlier grants are
walked. A free engine takes it after the tenant's engines have gone idle and
loads the virtual time read at the pick, which lacks the further expiries
walked meanwhile. The slice bench's holds run allowed a turn to start up to 6
strides below the tenant's last label, and three cases went further:

::

    ERROR 915.218 ns cycle 1098: tenant 4 turn starts at 0005c424, -13 strides from its last label 0009ee3e, against at least 1
    ERROR 1294.233 ns cycle 1553: tenant 8 turn starts at 000e5054, -9 strides from its last label 0011b432, against at least 1

Cause
-----

The bench's limit of 6 strides hid a second form of the fault. With the
limit raised to +1 (every turn starts at least one stride above the last
label, which the specification's rule that labels never step back means), a
sweep of 300 holds runs on the frozen RTL (8 to 32 buckets, 50% to 94% of
credits held, random tenant masks, 1 to 3 timers a bucket) found steps of 0,
-1 and -2 strides as well as the longer ones. A trace of ``+seed=18 +buckets=24 +tmask=e69992
+per_bucket=1 +hold_pct=68`` shows engine 4 end tenant 23's turn with an
expiry at cycle 1542, take a grant of tenant 22 two cycles later, and a grant
of tenant 23 reach engine 1 at cycle 1566 with the virtual time of the last
label itself: the last expiry's charge had not reached the scheduler when the
pass that picked the grant read the tenant's time. A first attempt that kept
the time on the engine that ended the turn passed the three cases of row 28
but failed here, since that engine had moved on to another tenant.

Fix
---

The walker keeps the last time of each tenant in a table (24 entries of 32
bits in a slice). A turn that ends with at least one expiry writes its
engine's time in the cycle after it ends; at most one such turn ends in a
cycle, which an assertion holds. A take reads the tenant's entry, or the
ending engine's own time when the turn ended in the cycle before, and in the
cycle after the take the engine loads that time if it lies ahead of the
grant's by less than 2\ :sup:`24`. A second assertion holds that no expiry is
decided in that cycle. The specification's section Scheduler was changed
first (commit ``18826b0``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - Frozen RTL (``da7e3fd``)
     - With the table (``18826b0``)
   * - ``make label-holds``, five holds runs
     - lowest steps -13, -9, -6, 0 and -6 strides, all five fail
     - lowest step +1 in all five, all pass
   * - Sweep, 300 holds runs (1 to 3 timers a bucket)
     - 180 fail: 128 with a turn below one stride (lowest -13), and 23
       that also report inserts refused for a full pool
     - every run's lowest step +1; the same 23 runs report the full pool,
       since their masks ask for more than 1,024 timers, and no other error
   * - Sweep, 400 holds runs (1 or 2 timers a bucket)
     - not run
     - every run's lowest step +1; 7 runs report the full pool
   * - Slice sign-off bench (design and bench checks)
     - 15 of 15 items
     - 15 of 15 items, figures as run 62 (merge shares 0.906 / 0.094)

The sweeps are ``scripts/label_sweep.sh`` (300 runs with 3 timer choices, 400 with 2).
The script ``scripts/label_holds.sh`` now requires every run to pass with a
lowest step of one stride, and was seen to fail on a copy of the project with
the frozen walker. The slice's sign-off bench runs the first holds case
(``+seed=127``).

Review
------

The change was reviewed against the requirements and the changed sections,
by reasoning over the walker's RTL and by running the slice bench (3,446
further holds runs, and ``+test=ports`` for the floor past 2\ :sup:`31`). The
review found the records of row 28 stale (row 34, done) and a fault older
than the change: after a stride write while the tenant's grants are queued,
refunds and further charges use the configured stride and the labels the
grant's, and the table keeps the labels' lead over an idle spell where a take
used to fall back to the scheduler's time (row 35, listed as
``stride_refunds``, ``make stride-refunds``). Clock-gate sleep and wake,
BIST, a cancel or insert on the bucket being walked and lag were not run
against the change by the review.

Layout
------

The table adds about 3,900 cells to a slice. The slice now places with
+21.5 ps of setup after detailed placement, where run 62's netlist placed at
-33.1 ps, so the pending row ``placed_setup_tmr_slice`` is removed. The top's
routed ECO now pads hold to 21 ps where setup keeps 10 ps (it was 19 and 20):
a hold buffer adds about 10 ps at FF and 25 ps at SS, and the expiry lanes'
ready paths, with 34 ps of setup on the estimates, could take no further
buffer at 20 ps and stopped at 16.9 ps.

.. list-table::
   :header-rows: 1

   * - Router's estimate, SS
     - Run 62 slice
     - Run 64 slice
     - Run 62 top
     - Run 64 top
   * - Setup after detailed placement (ps)
     - -33.1
     - +21.5
     - +60.8
     - +86.8
   * - Setup after routing and ECO (ps)
     - +6.9
     - +5.6
     - +20.4
     - +18.2
   * - Hold after routing and ECO (ps)
     - +20.0
     - +20.0
     - +14.1
     - +20.6
   * - Cells
     - 109,334
     - 113,280
     - 38,713
     - 40,428
   * - Utilization (%)
     - 65.6
     - 66.8
     - 90.5
     - 90.6

Both levels route to GDS with no router marker. The sign-off figures of this
layout are those of run 65, its whole sign-off run.
