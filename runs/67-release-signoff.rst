Run 67: make signoff with one stride a grant
============================================

``make signoff`` ran in a fresh clone of commit ``a470204`` with an empty
build folder and an empty HOME, from 11:59. It rebuilt both levels from the
RTL to GDS with the scheduler change of run 66, in which every charge of a
grant uses the stride that the grant was picked with and a stride write
drops the tenant's recent picks. The flow gave the same databases as run
66's second build (112,299 cells a slice, 41,393 in the top), and the whole
script ran without a stop.

Slice
-----

::

    SIGNOFF PASS tmr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 5441 s
            note: all: 73.3% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 65
     - Run 67
   * - setup / hold slack, worst mode and corner
     - +20.4 / +13.8 ps
     - +10.9 / +15.8 ps
   * - worst paths
     - ``u_walker.catch_new`` to ``u_walker.vt[38]`` (setup)
     - ``ins_tag[0]`` to ``ins_tag_q[0]`` (setup, SS), ``scan_in[0]`` to
       ``u_calendar.armed_count[59]`` SI (hold, FF)
   * - clock slew at TT / port-register skew at SS
     - 25.5 / 24.2 ps
     - 27.0 / 30.4 ps
   * - mean clock latency at SS
     - 408.8 ps
     - 461.2 ps
   * - static IR drop (limit 0.5%)
     - 0.35%
     - 0.34%
   * - power at TT, full load
     - 87.8 mW
     - 88.4 mW
   * - cells / utilization
     - 113,528 / 67.3%
     - 112,299 / 66.8%
   * - mutants, all / control
     - 86.7% / 80%
     - 86.7% / 80% (design bench alone 73.3%)
   * - line / branch coverage
     - 99.8% / 99.9%
     - 99.9% / 99.9%

The slice's setup is now set by an input port, whose budget counts from the
mean clock arrival; with the tree two levels deeper (run 66) the port
registers sit nearer the mean, and the port-register skew rose from 24.2 to
30.4 ps against 41.65 ps.

Own checks
----------

The own checks ran beside the slice's run and passed or reported a listed
miss:

* Every scan chain shifts (slice 5,600, 5,600 and 5,600 flops; top 3,456,
  3,456, 3,455 and 48), and no control output is unknown after reset.
* Both final netlists are EQUIVALENT to the RTL, and no cell is SLVT.
* A picked tenant competes again within 2 cycles. The next bucket's head
  comes 11 cycles after the last entry (listed).
* Every turn in the five label-step runs starts at least one stride above
  its tenant's last label.
* After each of the four stride-write rounds the scheduler's time lies
  exactly one grant stride above the last label, and none of 88 grants
  picked after a stride write keeps the old stride:

::

    stride_refunds: 0 of 4 rounds off
    stride_regrant: 88 grants, 0 picked after a stride write with the stride from before it

* Flat timing gives +6.1 ps of setup at SS and +17.8 ps of hold at FF, and
  the worst clock tree pin reads 58.1 ps at SS in every mode:

::

    flat: func SS setup 6.1 hold 45.5
    slew: func SS 58.1 memory_clock6172/Y 96507 top 58.1 memory_clock6172/Y
    flat: func FF setup 313.3 hold 17.8

Top
---

The slice's run ended at about 14:09, and ``scripts/signoff.sh`` started the
top's whole run beside the slice's idle and partial power runs; the top's
idle and partial runs, the IR spread and the power ratios followed, and the
script ended at 15:46 with no failed step.

::

    SIGNOFF PASS tmr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed, 4187 s
    signoff: failed steps: none

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 65
     - Run 67
   * - setup / hold slack, worst mode and corner
     - +16.4 / +16.2 ps
     - +18.3 / +1.9 ps
   * - worst paths
     - ``exp1_ready`` to ``u_expiry1.exp_data[37]`` (setup),
       ``u_time.u_time_sync.sync_out[0]`` to ``rsp_data[17]`` (hold, FF)
     - ``exp0_ready`` to ``u_expiry0.ahead[1]`` (setup),
       ``exp1_ready`` to ``u_expiry1.spare_count[1]`` (hold, FF)
   * - clock slew at TT / port-register skew at SS
     - 30.3 / 14.1 ps
     - 30.1 / 15.6 ps
   * - static IR drop with the slices' current (limit 1.9%)
     - 1.28% VDD, 1.33% VSS
     - 1.29% VDD, 1.34% VSS
   * - IR drop with the slices' current spread (own check)
     - 0.80% VDD, 0.72% VSS
     - 0.80% VDD, 0.72% VSS
   * - power at TT, full load, with the slices
     - 385.4 mW
     - 387.8 mW
   * - idle / partial standard-cell power (own check)
     - 4.7% / 27.4%
     - 4.6% / 27.7%
   * - cells
     - 40,079
     - 41,393
   * - mutants, all / control
     - 86.7% / 80%
     - 86.7% / 75%
   * - line / branch coverage
     - 99.8% / 98.5%
     - 99.8% / 98.5%

The top's hold of +1.9 ps at FF is the figure that run 66 read with the
sign-off command's slack check on the same layout; run 66 says why the ECO
leaves it. ``make handoff-check`` on this run's layouts read the hand-off
views back with no negative port path at SS:

::

    check: pass  setup of 225 input ports, worst 15.0 ps (exp0_ready -> u_expiry0.ahead[1]$_SDFF_PP0_/D), 0 negative
    check: pass  hold of 238 input ports, worst 18.9 ps (exp1_ready -> u_expiry1.ahead[1]$_SDFF_PP0_/D), 0 negative

Release runs
------------

``signoff run signoff/tmr_slice.toml --release`` ran on release 1.1's
layouts (run 65's clone of ``034701d``) from 10:52 to 12:46, alone at first
and then beside this run's flow and slice stage:

::

    FAIL  mutants      1 of 2 items passed, 5170 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (5 others proved equivalent)
    SIGNOFF FAIL tmr_slice (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, coverage too (99.8% of lines by the design's own
bench). The release counts the design's own bench alone, which is the top's
bench seen through ``u_slice0``; the slice's own bench
(``tb/tmr_slice_tb.sv``), which catches the rest, counts only outside a
release. The eight survivors include the candidate's due field held in the
slice's expiry queue, the reset synchronizer's first stage and four
scheduler bits, which the top's ports do not show.

The same run on this run's clone of ``a470204`` was started at 12:56 with
two jobs, beside the slice stage, and was stopped by the memory guard at
14:11, when the top's stage started, after 8 checks had passed. The top's
release run needs the machine alone for about 95 minutes, so it waited for
this run and the CI trial below.

A CI trial ran ``.ci/run`` in a fresh clone of ``5db42cf``, which holds
this record's first version, with an empty build folder and an empty HOME,
from 15:49 to 16:04: 13 of 13 checks passed, both final netlists
EQUIVALENT.

::

    ci: failed checks: none
    13 passed, 0 failed

The top's release run on this run's layouts ran from 16:04 to 17:24, after
the CI trial, with the machine to itself. It passes the release bars, its
levels check reading this run's slice report:

::

    PASS  mutants      2 of 2 items passed, 3068 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tmr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At the top the design's own bench is the whole bench, so its mutation and
coverage figures are the same at a release.
