Run 65: make signoff on the walker's table of last times
========================================================

``make signoff`` ran in a fresh clone of commit ``034701d`` with an empty
build folder and an empty HOME, from 05:52. It rebuilt both levels from the
RTL to GDS with the walker's table of tenants' last times (run 64).

A first clone, of ``5f08f37``, had started at 05:17. Its own checks failed
flat timing on the new slice's clock tree:

::

    slew: func SS 72.4 u_slice0/memory_clock27775/A 94347 top 59.2 memory_clock6241/Y
      clock slew 72.4 ps at u_slice0/memory_clock27775/A over 60 ps and not listed in signoff/pending

The slice's routed ECO had no clock slew target, since run 62's slice read
under 60 ps at every tree pin. Six leaf drivers of the new slice's tree read
60.4 to 72.4 ps at their loads. The slice's ECO now upsizes clock drivers
whose loads read over 58 ps at SS, as the top's does, and pads hold to 20 ps
on the estimates where setup keeps 10 ps, since the larger leaf drivers left
16.4 ps at a memory's address port. Six drivers went to BUFx16f and three of
them on to BUFx24; one clock gate reads 58.8 ps and has no larger size. The
first clone was stopped and the run started again at ``034701d``.

Slice
-----

::

    SIGNOFF PASS tmr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 5497 s
            note: all: 73.3% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    PASS  coverage     3 of 3 items passed, 994 s
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release

The new logic sets the slice's worst setup path, from the take's noted time
(``u_walker.catch_new``) through the lead compare into an engine's time
(``u_walker.vt[38]``), at +20.4 ps. The reset input's paths are timed by
``set_max_delay`` alone and lie further up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 62
     - Run 65
   * - setup / hold slack, worst mode and corner
     - +11.5 / +14.8 ps
     - +20.4 / +13.8 ps (hold at FF, ``tick_owed[15]`` to ``tick_owed_q[15]``)
   * - clock slew at TT / port-register skew
     - 30.2 / 37.5 ps
     - 25.5 / 24.2 ps
   * - static IR drop (limit 0.5%)
     - 0.42%
     - 0.35%
   * - power at TT, full load
     - 87.9 mW
     - 87.8 mW
   * - cells / utilization
     - 109,334 / 66.0%
     - 113,528 / 67.3%
   * - mutants, all / control
     - 86.7% / 80%
     - 86.7% / 80% (design bench alone 73.3% / 75%)
   * - line / branch coverage
     - 99.8% / 99.9%
     - 99.8% / 99.9%

Own checks
----------

The own checks ran beside the slice's run and passed or reported a listed
miss:

* Every scan chain shifts (slice 5,528, 5,528 and 5,527 flops; top 3,456,
  3,456, 3,455 and 48), and no control output is unknown after reset.
* Both final netlists are EQUIVALENT to the RTL, and no cell is SLVT (slice
  113,528 cells, top 40,079).
* A picked tenant competes again within 2 cycles. The next bucket's head
  comes 11 cycles after the last entry (listed).
* Every turn in the five label-step runs starts at least one stride above
  its tenant's last label.
* Flat timing gives +9.9 ps of setup at SS and +17.7 ps of hold at FF, and
  the worst clock tree pin reads 59.4 ps at SS in every mode:

::

    flat: func SS setup 9.9 hold 46.3
    slew: func SS 59.4 memory_clock5956/Y 94221 top 59.4 memory_clock5956/Y
    flat: func FF setup 328.9 hold 17.7

* The stride-write check finds all 4 rounds off (1 and -65,533 above the
  last label against a stride of 65,535), listed as ``stride_refunds``.

Top
---

The slice's run ended at about 08:10, and ``scripts/signoff.sh`` started the
top's whole run beside the slice's idle and partial power runs. At 08:37 the
machine's disk filled (old build folders of earlier runs and this run's
outputs together), and every run of that stage stopped:

::

    json.decoder.JSONDecodeError: Expecting property name enclosed in double quotes: line 92 column 3 (char 4096)
    signoff: failed steps: top slice_idle slice_partial top_partial ir_spread top_idle power_ratios

The old build folders were deleted, and the stage was run again by hand in
the same clone from 08:47 with the script's commands: the top's whole run
(``signoff run signoff/tmr_top.toml -j 5 --record``) beside the slice's idle
and partial power runs, the top's idle and partial power runs (started beside
the top's run once its memory allowed), then the IR spread and the power
ratios. The slice's report, written at 08:10, was not touched.

::

    SIGNOFF PASS tmr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  slack        60 of 60 items passed, 1065 s
    PASS  mutants      2 of 2 items passed, 4012 s
    PASS  drc          3 of 3 items passed, 5707 s
    PASS  levels       1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 62
     - Run 65
   * - setup / hold slack, worst mode and corner
     - +28.9 / +11.6 ps
     - +16.4 / +16.2 ps
   * - worst paths
     - ``ack1_ready`` to ``u_ack.count[7]`` (setup), ``exp1_ready`` to ``u_expiry1.ahead[1]`` (hold, FF)
     - ``exp1_ready`` to ``u_expiry1.exp_data[37]`` (setup), ``u_time.u_time_sync.sync_out[0]`` to ``rsp_data[17]`` (hold, FF)
   * - clock slew at TT / port-register skew
     - 30.8 / 9.6 ps
     - 30.3 / 14.1 ps
   * - static IR drop with the slices' current (limit 1.9%)
     - 1.29% VDD, 1.33% VSS
     - 1.28% VDD, 1.33% VSS
   * - power at TT, full load, with the slices
     - 385.7 mW
     - 385.4 mW
   * - cells
     - 38,713
     - 40,079
   * - mutants, all / control
     - 90% / 85%
     - 86.7% / 80%
   * - line / branch coverage
     - 99.8% / 98.5%
     - 99.8% / 98.5%

The top's hold now lies above the slice's (+13.8 ps): the ECO's hold padding
at 21 ps where setup keeps 10 ps let the expiry lanes' ready paths take their
buffer, and the worst hold path moved to the time crossing's response data.
The price is setup, which now binds on the same ready inputs at +16.4 ps.

``scripts/ir_spread.sh`` with the slices' current spread along their straps
reads 0.80% VDD and 0.72% VSS, at the west expiry FIFO's memory.
``scripts/power_ratios.py``: engine standard cells 154.1 mW at full load,
idle 7.2 mW (4.7%), partial 42.2 mW (27.4%), within 15% and 35%. The
activity windows are the bench's: full load 1,132.6 to 2,798.6 ns of the
workload run, idle 10,001 to 14,001 ns, partial 1,020.2 to 3,519.2 ns.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran in the same clone on run
65's layouts. The views read back with no negative port path at SS:

::

    check: pass  setup of 225 input ports, worst 11.5 ps (exp1_ready -> u_expiry1.exp_data[37]$_SDFFE_PP0P_/D), 0 negative
    check: pass  setup of 167 output ports, worst 83.6 ps (u_ack.ack_data[10]$_SDFFE_PP0P_/QN -> ack0_data[10]), 0 negative
    check: pass  hold of 238 input ports, worst 43.8 ps (exp0_ready -> u_expiry0.spare_count[1]$_SDFF_PP0_/D), 0 negative
    check: pass  hold of 183 output ports, worst 96.4 ps (u_expiry0.exp_data[51]$_SDFFE_PP0P_/QN -> exp0_data[51]), 0 negative

What did not run
----------------

``signoff run --release`` did not run on this commit at either level. One
whole run at a time is what the machine's memory allows, and this run with
its second top stage took the session's time. For release 1.0 (``862cbdc``)
the slice's release run was started at 04:56 in run 62's clone and was
stopped at 05:35 by a memory guard, set to protect this run's first start,
after 11 checks had passed (size, structure, design, equivalence, crossings,
bench, coverage, grid, LVS, RTL, placement).

No CI trial ran from a clean clone of the landing commit. Its checks are
covered as follows: the flow to GDS, the equivalence proofs and the sign-off
command's lock, design, bench and mutant checks at both levels ran in this
run; lint, the early checks, the floorplan check and the routed-layout check
ran in the working tree on the same layouts (lint passes with the waiver of
the two table indexes, and the floorplan check with the slice's starting
utilization of 63.23% listed as a miss).
