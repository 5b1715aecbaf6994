Run 62: make signoff from a clean checkout, with the routed ECO
================================================================

``make signoff`` ran in a fresh clone of commit ``608d73a`` with an empty
build folder and an empty HOME, from 00:15. It rebuilt both levels from the
RTL to GDS, the routed ECO stage included, with the figures of runs 45
(slice) and 61 (top, trial F) at every stage. The top's GDS is the same file
as trial F's.

Slice
-----

::

    SIGNOFF PASS tmr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent)

Every figure of the slice is that of run 60 (setup +11.5 ps, hold +14.8 ps,
IR 0.42%, 87.9 mW, clock slew 30.2 ps at TT, port skew 37.5 ps), and the
mutation check now passes with the paced-credit and word-end runs of the
slice's own bench. The lock check finds no locked limits beside a clone
outside the working folder and reports N/A.

Top
---

The top's first whole run failed its design check:

::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)

The labels test had been added to the top's bench as a run of its own, and
the mutants-only run that measured it does not run the design check. The run
was also stopped by the machine: with the slice's release run and a CI trial
started beside it, the kernel ran out of memory and killed the top's run and
the slice's release run at about 02:27. Neither was a fault of the design.

Commit ``862cbdc`` runs the labels test after a core reset inside the
fairness run (``+test=fairness +seed=9 +then=labels``), which keeps the top's
bench at 12 runs. Top mutants 26 and 28 still fail that run (merge order
errors of 1,809 and 65,532 label units), and it passes without a mutant in
3.3 s. The clone was brought to that commit, and the top's whole run was
started again by hand at 02:38 with the command that ``scripts/signoff.sh``
gives (``signoff run signoff/tmr_top.toml -j 5 --record``). The script's own
top idle and partial power runs went on at ``608d73a``, whose idle and partial
runs are the same. Its IR spread read the power of the top's run while that
was being written again and reported no top cells, so the IR spread and the
power ratios were run again by hand after the top's run.

The second run:

::

    SIGNOFF PASS tmr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  electrical   19 of 19 items passed
    PASS  slack        60 of 60 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 60
     - Run 62
   * - setup / hold slack, worst mode and corner
     - +28.6 / +7.3 ps
     - +28.9 / +11.6 ps
   * - worst paths
     - ``exp*_ready`` port paths
     - ``ack1_ready`` to ``u_ack.count[7]`` (setup), ``exp1_ready`` to ``u_expiry1.ahead[1]`` (hold, FF)
   * - output slew of the three hold buffers at SS
     - up to 471 ps, electrical fails
     - upsized to BUFx4, electrical passes
   * - clock slew at TT / port-register skew
     - 30.8 / 9.6 ps
     - 30.8 / 9.6 ps
   * - mean clock latency
     - 694 ps
     - 694 ps
   * - static IR drop with the slices' current (limit 1.9%)
     - 1.29% VDD, 1.33% VSS
     - 1.29% VDD, 1.33% VSS
   * - power at TT, full load, with the slices
     - 385.6 mW
     - 385.7 mW
   * - cells
     - 34,161
     - 38,713
   * - mutants, all / control
     - 83% / 80%
     - 90% / 85%
   * - line / branch coverage
     - pass
     - 99.8% / 98.5%

Own checks
----------

The own checks ran beside the slice's run at ``608d73a`` and passed or
reported a listed miss:

* Every scan chain shifts (slice 5,240, 5,240 and 5,239 flops; top 3,456,
  3,456, 3,455 and 48), and no control output is unknown after reset.
* Both final netlists are EQUIVALENT to the RTL, and no cell is SLVT (slice
  109,334 cells, top 38,713).
* A picked tenant competes again within 2 cycles. The next bucket's head
  comes 11 cycles after the last entry (listed).
* Flat timing gives +19.8 ps of setup at SS and +15.4 ps of hold at FF, and
  the worst clock tree pin reads 59.2 ps at SS in every mode:

::

    slew: func SS 59.2 memory_clock6112/Y 90471 top 59.2 memory_clock6112/Y

The label-step check (``make label-holds``) came after this run, at commit
``29c8f2a``: its two cases step 13 and 9 strides low against 6 (listed), and
a 16-bucket case stays within 6.

``scripts/ir_spread.sh``, run by hand on this run's power figures with the
slices' current spread along their straps: 0.79% VDD and 0.71% VSS.
``scripts/power_ratios.py``: engine standard cells 154.4 mW at full load,
idle 7.3 mW (4.7%), partial 42.1 mW (27.2%), within 15% and 35%. The
activity windows are the bench's: full load 1,132.6 to 2,798.6 ns of the
workload run, idle 10,001 to 14,001 ns, partial 1,020.2 to 3,519.2 ns.

The hand-off views of this run's layouts read back with no negative port
path at SS: setup +21.7 ps in and +101.9 ps out, hold +27.2 ps in and
+89.4 ps out (``make handoff-check``).

What did not run
----------------

``signoff run --release`` was started for the slice at 02:17 and killed by
the kernel with the top's first run. It was not started again, and the top's
was not started. A whole run takes about two hours for the slice and one for
the top, and one at a time is what the machine's memory allows. A CI trial
from a clean clone of ``862cbdc`` with an empty HOME ran the flow, the early, floorplan and
routed-layout checks and the equivalence proofs, and passed them, once an
early run left over from a stopped trial had been cleared from its folder;
its sign-off checks (lock, design, bench and mutants) are those of the whole
runs above.
