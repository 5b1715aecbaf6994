Run 60: make signoff from a clean checkout of commit 75310bf
=============================================================

``make signoff`` ran in a fresh clone of commit ``75310bf`` with an empty
build folder and an empty HOME. It rebuilt both levels from the RTL to GDS
with the same figures at every stage as runs 45 (slice) and 57 (top), ran
the sign-off command's whole run of the slice with ``--record`` beside the
own checks, then the top's whole run beside the slice's idle and partial
power runs, then the top's power runs, the top's IR with the slices' current
spread along their straps, and the power ratios.

The clone's ``signoff/pending`` was replaced by that of commit ``2d9e1c7``
while the slice's run went on, before the top's run started. That commit
takes the top's IR row off the list (the new grid was expected to pass it,
and a row under which nothing fails makes the command fail) and gives the
clock slew rows the top's figure. No flow file changed.

Slice
-----

::

    SIGNOFF OPEN tmr_slice (not signed off): 26 passed; open: mutants;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check finds no locked limits beside a clone outside the working
folder and reports N/A; the same limits pass it in the working checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41 (record 41)
     - Run 60
   * - setup slack, worst mode and corner
     - +8.7 ps
     - +11.5 ps
   * - hold slack, worst mode and corner
     - +14.9 ps (FF)
     - +14.8 ps (FF)
   * - clock slew at TT / port-register skew
     - 26.2 ps / 37.7 ps
     - 30.2 ps / 37.5 ps
   * - mean clock latency
     - 383 ps
     - 454 ps
   * - static IR drop (limit 0.8%, now 0.5%)
     - 0.35%
     - 0.42% VDD, 0.39% VSS
   * - power at TT, full load
     - 87.3 mW
     - 87.9 mW
   * - DRC
     - passes (97 of 483 windows)
     - passes (97 of 483 windows)
   * - mutants, all / control
     - 67% / 75%
     - 80% / 80% (24 and 16 caught; 70% by the top's bench alone)
   * - line / branch coverage
     - passes
     - 99.8% / 99.6%
   * - die area (goal 46,268 um2)
     - 46,268 um2
     - 46,268 um2, passes

Gate-level simulation ran every bench run on the synthesized and the final
netlists from three seeded and one all-ones start, and passed, the BIST runs
among them:

::

    pass final/test=bist_isolated,fault_in=u_slice0.g_leaf_0_,u_slice2.g_pool_2_,fault_after_ns=6000
         passes from seed1, seed2, seed3, ones
    pass final/test=bist_fault,sram_fault passes from seed1, seed2, seed3, ones
    pass final/test=idle,sram_quiet_after_ns=10000 passes from seed1, seed2, seed3, ones

Own checks
----------

Every own check passed or reported a listed miss: every scan chain shifts
(slice 5,240, 5,240 and 5,239 flops; top 3,456, 3,456, 3,455 and 48), no
control output is unknown after reset, both final netlists are EQUIVALENT,
no cell is SLVT (slice 109,334 cells, top 34,161), a picked tenant competes
again within 2 cycles, the next bucket's head comes 11 cycles after the last
entry (listed), and flat timing gives +19.8 ps of setup at SS and +10.4 ps of
hold at FF in every mode. The clock slew at SS is under 60 ps everywhere in
the slice and 68.0 ps at one band clock gate's pin in the top (listed):

::

    slew: func SS 68.0 clockgate$_670/CLK 90471 top 68.0 clockgate$_670/CLK
      clock slew 68.0 ps at clockgate$_670/CLK listed in signoff/pending

Top
---

The top's first whole run started at 20:55 and failed on the machine, not on
the design: the disk filled at about 21:05 with the build folders of other
runs, and the bench (four runs wrote empty logs), coverage, the RTL check and
gate-level simulation stopped with errors (``OSError(28, 'No space left on
device')``), as did the slice's idle and partial power runs. The same bench
binary, run by hand afterwards, passed its workload run in 1.1 s. Old build
folders were removed (64 GB free), the script was stopped, and the top's
whole run, the slice's and the top's idle and partial power runs were
started again by hand in the same clone at 21:08, with the commands that
``scripts/signoff.sh`` gives.

The second run:

::

    SIGNOFF FAIL tmr_top (not signed off): 25 passed; failed: electrical; open: mutants, levels;
      not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 3 pins over; worst hold9605/Y 0.4708 ns (at most 0.32), hold9657/Y 0.4512 ns
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44 (record 43)
     - Run 60
   * - setup / hold slack, worst mode and corner
     - +28.1 / +4.7 ps
     - +28.6 / +7.3 ps
   * - clock slew at TT / port-register skew
     - 30.5 / 13.9 ps
     - 30.8 / 9.6 ps
   * - mean clock latency
     - 566 ps
     - 694 ps
   * - static IR drop with the slices' current (limit 1.9%)
     - 2.88% VDD, 2.61% VSS
     - 1.29% VDD, 1.33% VSS
   * - power at TT, full load, with the slices
     - 383.4 mW
     - 385.6 mW
   * - DRC, LVS, gate-level simulation, coverage, bench
     - pass
     - pass
   * - mutants, all / control
     - 80% / 80%
     - 83% / 80%

The electrical failure is new: hold repair placed weak HB cells on three long
nets, whose outputs reach 471 ps of slew at SS against Liberty's 320 ps. It
is listed in ``signoff/pending`` and wants an ECO on the routed top. The
levels check is open because the slice's run is OPEN.

``scripts/ir_spread.sh`` on this run's power figures, with the slices'
current spread along their straps: 0.79% VDD and 0.71% VSS.

Power ratios (``scripts/power_ratios.py``): engine standard cells 154.3 mW at
full load, idle 7.3 mW (4.7%), partial 42.1 mW (27.2%), within 15% and 35%.
The activity windows are the bench's: full load 1,132.6 to 2,798.6 ns of the
workload run, idle 10,001 to 14,001 ns, partial 1,020.2 to 3,519.2 ns.

Release 1.0 was not run: ``signoff run --release`` allows nothing open, and
the items above are.
