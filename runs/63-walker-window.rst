Run 63: the walker change with a window widened at each list end
================================================================

The walker change of runs 58 and 59 (a two-stage find-first, four detach
slots in each bucket-head bank, two detach ports) met the specification's
6-cycle target for the next bucket's head by the walker's own count, but took
up to 23 cycles when counted across the end of a grant (design review, row
26). An engine loads its window from the tenant's pending count when it takes
a grant, and the window stays fixed while the grant runs. With a one-count
tick the walker's tick moves every few cycles, so a bucket that falls due
during the walk lies past the window. The engine searched the rest of its
window, found nothing, wrote back its tables and found the bucket only in its
next grant.

This run starts again from that change and widens the window at every list
end to the walker's tick of that cycle.

Proposed specification text
---------------------------

The following text is proposed for the section Timing wheel of the
specification, after the five rules of the earlier change. It was written
before the RTL change.

    An engine loads its window when it takes a grant and widens it at each
    list end. The widened window runs from the engine's next position to the
    walker's tick (``walk_tick``) of the list end's cycle, so every bucket that
    is due when a list ends lies in the window of the grant that ended it. The
    walker computes the widening from the low nine bits of the tick and the
    position. A lead of 256 ticks or more is not taken, and the window then
    stays as it was, which only shortens the grant.

    A grant whose window holds only the bucket being walked goes on past it
    when the walker's tick lies past that bucket. It still ends after
    ``GRANT_ENTRIES`` entries.

    The engine keeps its own copy of the tenant's summary bits, read when it
    loads its tables. Every leaf bit set for the tenant while the grant runs
    also sets the copy's bit for its word, because the buckets that a widened
    window takes in may have been filed after the load.

    A prefetch searches only up to the window that the engine had when the
    prefetch was picked. When a list end widens the window, the prefetch's
    hit is still the next bucket, and a prefetch that found nothing is taken
    for the buckets up to its own limit only. The engine then searches the
    widened part from the end of the prefetch's range, or, when the prefetch
    was still in flight, from its new position once the prefetch's result has
    arrived.

    Widening never takes in a bucket past the walker's tick, so rule 1 (window
    advance) covers the buckets that it adds exactly as it covers those of a
    loaded window.

Change
------

The RTL change is in ``tmr_walker`` alone and adds to the change of runs 58
and 59, which is applied again unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - What it does
   * - List-end widening
     - At every list end the engine's new window is the walker's tick of
       that cycle plus one, less the new position, taken from the low nine
       bits. A result of 256 or more keeps the window that the change of
       runs 58 and 59 computed.
   * - Grant stop
     - A list that ends with one bucket left in the window ends the grant
       only while the walker's tick has not passed that bucket
       (``window_last``).
   * - Prefetch span
     - A prefetch searches up to the walker's tick at its pick, where that
       lies past the engine's window, so its miss and its advance cover the
       buckets that a widened list end takes in. The tick is registered
       with the pick, so every bucket in the span has its leaf bit written
       before the leaf word is read.
   * - Stale prefetch
     - A prefetch that found nothing short of the end of its word is
       picked again once the walker's tick has moved since its pick.
   * - Prefetch in the decide cycle
     - No prefetch is picked for the engine whose entry is being decided,
       because one picked as its list ends only holds the engine in LEAF.
   * - Prefetch after a widened list end
     - A prefetch that was still in flight at a widened list end and found
       nothing short of its word's end sends the engine back to SEARCH at
       its position (flag ``widened``), so the step over the word never
       passes buckets that the prefetch did not read.
   * - Summary copy
     - Every leaf bit set for the engine's tenant, in the cycle of the load
       too, sets the bit of its word in the engine's ``occupied`` copy.

The walker's own assertion and the monitors of ``scripts/six_cycle.sh`` are
unchanged.

Faults found on the way
-----------------------

The first version widened the window at a list end but left the prefetch's
span at the loaded window. A widened list end then needed a new leaf read of
the same word's tail, and engines between two buckets queued for the leaf
port. The walker's own assertion (next head read within 6 cycles) failed in
the ``partial``, ``resets``, ``time`` and ``cancel`` runs:

::

    [1288000] %Error: tmr_walker.sv:1771: Assertion failed in tmr_tb.dut.u_slice0.u_walker.g_gap[2]: 'assert' failed.
    [9739000] %Error: tmr_walker.sv:1771: Assertion failed in tmr_tb.dut.u_slice1.u_walker.g_gap[5]: 'assert' failed.

The same version, kept as it was, would have stepped over buckets that a
prefetch in flight at the list end had not read, and over words whose
summary bit was set after the engine loaded. Neither was seen in a run. Both
were found by reading the change and are closed by the last two parts of the
table above. A first trial of the prefetch span took the prefetch's first
set bit past its span when the walker's tick had reached it at the list end.
That bit may belong to a bucket filed after the leaf word was read, so the
trial was dropped before it ran.

A trial that kept an engine first on the leaf and detach ports while it
searched the next word after a late prefetch (as if it were between two
buckets) took the ports from engines that were, and the walker's own
assertion failed in ``+test=workload``. It was taken out.

Bench
-----

Every run of the two design descriptions and of the slice's extra bench was
built in Verilator from commit ``1a4eb85`` and run with the design's
plusargs. All pass but ``+test=range +seed=7``, at both levels, where the
walker's own assertion fails during the lag catch-up:

::

    [2518.7 ns] both expiry lanes held past 128 ticks of lag
    [2879000] %Error: tmr_walker.sv:1820: Assertion failed in tmr_tb.dut.u_slice2.u_walker.g_gap[7]: 'assert' failed.

.. list-table::
   :header-rows: 1

   * - Runs
     - Passed
     - Failed
   * - ``designs/tmr_top.json`` (13)
     - 12
     - ``range``
   * - ``designs/tmr_slice.json`` (12)
     - 11
     - ``range``
   * - extra bench of ``signoff/tmr_slice.toml`` (``ports``, ``paced``,
       ``word_ends``)
     - 3
     - none

In the failing case engine 7 of slice 2 ends the list of bucket 77 with one
bucket left in its window while the walker's tick is 79, so the grant goes
on with the window 78 to 79. No prefetch result is at hand, and engine 1 of
the same slice ends a list at the same tick and asks for the leaf port in
the same cycle. Engine 7 gets the port a cycle later and sends its detach
7 cycles after its last entry. The change of runs 58 and 59 ended the grant
there, and the run passed with the first version of this change by chance
of the port's rotation. The case is row 33 of the design review.

Counts
------

``scripts/six_cycle.sh`` was run on commit ``1a4eb85`` (the script builds with
eight jobs, and was held to four processors):

::

    six_cycle: next head read at most 10 cycles after the previous bucket's last entry
    six_cycle: a picked tenant competes again at most 2 cycles after its pick
    six_cycle: walker 10 cycles, listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - Run
     - Walker's own count (largest slice)
     - Across a grant's end (largest slice, others)
     - Bench
   * - ``+test=workload +seed=1``
     - 6
     - 10 (slice 1; 6, 6, 6)
     - pass
   * - ``+test=capacity +seed=5``
     - 6
     - 8 (slice 1; 6, 6, 5)
     - pass
   * - ``+test=fairness +seed=9``
     - 2
     - 3
     - pass

Both misses are the case of row 32: a prefetch still in flight at the list
end finds the rest of its word empty, and the engine then searches the next
word. In the 10-cycle case of the workload run that search also waited two
cycles for the leaf port behind other engines' prefetches.

Next bucket alone (commit ``9dafd13``)
--------------------------------------

A grant that goes on past the last bucket of its window with no prefetch
result at hand now takes the next bucket alone (window 1). The engine then
detaches it from SEARCH without a leaf read, as it does the last bucket of
any window, and the list end after it widens the window again. The case of
the range run no longer needs the leaf port.

``scripts/six_cycle.sh`` on commit ``9dafd13``:

::

    six_cycle: next head read at most 9 cycles after the previous bucket's last entry
    six_cycle: a picked tenant competes again at most 2 cycles after its pick
    six_cycle: walker 9 cycles, listed in signoff/pending

.. list-table::
   :header-rows: 1

   * - Run
     - Walker's own count (largest slice)
     - Across a grant's end (by slice 0 to 3)
     - Bench
   * - ``+test=workload +seed=1``
     - 6
     - 6, 6, 9, 6
     - pass
   * - ``+test=capacity +seed=5``
     - 6
     - 6, 9, 8, 5
     - pass
   * - ``+test=fairness +seed=9``
     - 2
     - 3, 1, 0, 3
     - pass

The 9-cycle cases were not traced. Those of commit ``1a4eb85`` were the case
of row 32.

Every run of the two design descriptions and of the slice's extra bench,
built in Verilator from commit ``9dafd13``, ends ``BENCH PASS``: 13 of 13
for ``designs/tmr_top.json``, 12 of 12 for ``designs/tmr_slice.json`` and 3
of 3 for the extra bench, ``+test=range +seed=7`` among them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Change of runs 58 and 59
     - This change (``9dafd13``)
   * - walker's own count, largest
     - 11 (``signoff/pending``)
     - 6
     - 6
   * - across a grant's end, workload
     - 7 (``signoff/pending``)
     - 23
     - 9
   * - across a grant's end, capacity
     - 11 (``signoff/pending``)
     - 16
     - 9
   * - across a grant's end, fairness
     - not run here
     - 2
     - 3
   * - bench runs failing
     - none
     - none
     - none
   * - placed / routed setup of the slice
     - -33.1 / +6.9 ps
     - +7.7 ps / -2.6 ps (run 59)
     - not run

The counts of the change of runs 58 and 59 were measured again here on
commit ``419e8b7`` with the same script and match the review's 23.

What failed or went unchecked
-----------------------------

- The target of 6 cycles across a grant's end is missed (9 in the workload
  and capacity runs). The RTL change therefore stays on its branch.
- The slice was neither synthesized nor placed, because the count did not
  meet 6. The list-end widening puts a nine-bit subtract behind the end
  position's select and a second one at the head of the stop decision, and
  the prefetch's span adds a subtract and a compare to the leaf pipeline's
  first stage. Their timing is unknown.
- Equivalence, lint of the top's netlist, the mutation check and the
  sign-off command were not run. Lint of the RTL at both levels passes.
- The second walker monitor counts the word distance modulo four words. In
  ``+test=partial`` (not one of the script's runs) it counted 27 cycles for a
  tenant 242 ticks behind, whose next bucket lay a whole turn of the wheel
  further on.
- A lead of 512 ticks or more aliases in the nine-bit widening and can
  shorten a grant's window. The bench has no tenant that far behind while
  its grant runs.
- The proposed specification text above was not applied to the
  specification, and row 32's open case contradicts its claim that every
  bucket due at a list end is read within the budget. Its prefetch
  paragraph describes the first version. The prefetch's span up to the
  walker's tick at its pick, the repeated prefetch and the next bucket
  alone would have to be added to it.

To repeat the counts, check out commit ``9dafd13`` and run
``bash scripts/six_cycle.sh OUT``.
