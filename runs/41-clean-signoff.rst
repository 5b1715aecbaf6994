Runs 41 and 42: make signoff from a clean checkout
==================================================

``make signoff`` ran in a fresh clone of commit ``3bd3a0b`` with an empty
build folder. It rebuilt both levels from the RTL to GDS (runs 41 and 42,
with the same netlists and DEFs as runs 39 and 40), ran the command's whole
run of both levels side by side with ``--record``, the idle and partial-load
power runs, the power ratios and every own check. It took 2 h 48 min, and at
most 41 GB of memory in use on the machine with both whole runs going.

Verdicts
--------

::

    SIGNOFF FAIL tmr_slice (not signed off): 24 passed; failed: gatesim, record; open: mutants;
      not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL tmr_top (not signed off): 26 passed; failed: levels; open: mutants;
      not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice's two failures are rows of ``signoff/pending`` under which nothing
failed any more, so the command asked for their removal:

::

    FAIL  gatesim      24 of 25 items passed, 4510 s
            fail pending/*: nothing fails under the pending row tmr_slice:gatesim: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tmr_slice:record: remove the row

Both rows are gone from commit ``48451d9``. The top's levels check ran at the
start of the top's run, before the slice's run had ended:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tmr_slice: no run of its own has judged this GDS; see 'signoff help levels'

The clone lay outside the working folder, so the lock check found no locked
limits beside it and reported N/A. The same limits pass the lock check in the
working checkout, as CI runs it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - tmr_slice
     - tmr_top
   * - setup slack, worst mode and corner
     - +8.7 ps (func and bist, SS)
     - +0.6 ps (func and bist, SS)
   * - hold slack, worst mode and corner
     - +14.9 ps (FF)
     - +6.6 ps (FF)
   * - clock slew at TT / port-register skew at SS
     - 26.2 ps / 37.7 ps
     - 25.5 ps / 21.8 ps
   * - static IR drop
     - 0.35%
     - 1.42% VDD, 1.04% VSS
   * - DRC
     - passes (97 of 483 windows)
     - passes (442 of 2,209 windows)
   * - power at TT, full load
     - 87.3 mW
     - 33.8 mW (the top alone)
   * - mutants, all / control (the bench of ``3bd3a0b``)
     - 60% / 65%
     - 63% / 70%

Power ratios (``scripts/power_ratios.py``): engine standard cells 151.9 mW at
full load, idle 6.9 mW (4.5%), partial 41.1 mW (27.0%). Own checks: every scan
chain shifts, no control output unknown after reset, flat timing +6.0 ps setup
at SS and +9.7 ps hold at FF over every mode, SLVT 0%, both final netlists
EQUIVALENT, a picked tenant back in 2 cycles, and the walker's next head read
at most 9 cycles after a bucket's last entry with that bench (listed).

Mutants with the stronger bench
-------------------------------

The bench of commit ``fb2c206`` checks every tenant's weight and quota, a
tenant that fills a whole pool, the steady drain of every slice, and ``tdo``
outside the shift states. Mutants-only runs on it, on the same RTL:

.. list-table::
   :header-rows: 1

   * - Draw
     - tmr_slice
     - tmr_top
   * - all modules (bar 85%)
     - 20 of 30, 67%
     - 22 of 30, 73%
   * - control logic (bar 70%)
     - 15 of 20, 75%
     - 16 of 20, 80%

Survivors of the slice's draw over all modules: scheduler tree and recent-pick
faults (2, 16, 26, 32, 33) and walker hints, hand-over and window step (14,
22, 24), which change order or speed within the bench's tolerances; 16 needs
virtual times at 2^31, which no run reaches; 9 changes the slice's due field
only while its valid is low, which the top never passes on; 11 releases the
slice's reset one cycle earlier, within what the specification allows. Of the
top's: 8 and 13 need a BIST fault in one leaf or one pool memory alone, which
the bench's single fault model cannot place (design review row 24); 21 holds
a slice's clock gate open, which changes power only; 1, 7, 24, 26 and 28
change order or timing within tolerance.

Second whole run of the slice
-----------------------------

The slice's whole run was repeated with ``--record`` in a clone of commit
``48451d9`` (the bench of ``fb2c206``, the two stale rows removed), on a copy
of run 41's files, so on the same GDS:

::

    OPEN  mutants      1 of 2 items passed, 4968 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (5 others proved equivalent)
    SIGNOFF OPEN tmr_slice (not signed off): 25 passed; open: mutants; not applicable: lock,
      frozen, antenna, rebuilt, levels, goals, faults, record

The top's levels check, run alone against that report on run 42's GDS:

::

    OPEN  levels       0 of 1 items passed, 13 s
            fail tmr_slice: build/signoff/tmr_slice/report.json says OPEN [open: listed at the block's level]

``runs/signoff.csv`` takes the slice's 68 figures from this run and the top's
from run 42. A bench-only run of the top with ``--record`` on the stronger
bench then renewed the top's bench figures (68 in all).

