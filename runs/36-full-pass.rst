Runs 34 to 38: the first full pass, sign-off and the own checks
===============================================================

The BIST paths
--------------

The first flat timing runs (``scripts/flat_timing.sh``) showed what each
level's own timing could not: in the bist mode the slice's BIST engine drove
its background and expected value to all 14 macros' compares and data pins
across the slice (-270 ps at SS in run 34). Runs 35 and 36 moved the engine's
wires onto flops beside each macro, first for the background alone (-122.5 ps,
now on the engine's next-step logic), then for the whole BIST port, which
each wrapper now registers (run 36: -87.6 ps, on the engine's last-read flag,
which run 37 decodes from the registered step). The functional constraints
hold the BIST select by case analysis, so the flow had never repaired the BIST
side of the wrappers' multiplexers: run 36 read hold at FF -23.9 ps at a leaf
macro's read address in the shift and bist modes. From run 37 the slice's flow
times and repairs the union of the functional and BIST paths. At the top that
union crowded the expiry FIFOs' pins with hold buffers (34 router markers in
run 37), so the top repairs its BIST paths for slew only (run 38), and three
small flat-timing misses on the top's BIST paths stay open.

============================  ===========  ===========  ===========
Flat timing, worst slack ps   func         shift        bist
============================  ===========  ===========  ===========
setup at SS, run 36           +4.5         +308.2       -87.6
hold at FF, run 36            +9.8         -23.9        -23.9
setup at SS, run 38           +0.9         +382.6       -13.8
hold at FF, run 38            +10.1        -4.4         -3.6
============================  ===========  ===========  ===========

The layouts of runs 37 and 38
-----------------------------

=========================================  ===============  ===============
Figure                                     tmr_slice (37)   tmr_top (38)
=========================================  ===============  ===============
Setup, detailed placement (ideal clock)    +4.9 ps          +56.6 ps
Setup, routed, router's estimate           +5.6 ps          +23.0 ps
Hold, routed, SS and FF                    +20.0 ps         +10.3 ps
Setup / hold at SS, extracted wires        +0.8 / +35.5 ps  +22.7 / +22.4 ps
Router DRC markers                         0                0
Placed cells (final netlist)               110,120          34,758
Cell area                                  15,204 um2       6,451 um2
=========================================  ===============  ===============

The own checks and their failing inputs
---------------------------------------

Each check that the project wrote was run on a bad input once and failed:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Bad input and what it printed
     - Result on runs 37 and 38
   * - ``scripts/scan_shift.sh``
     - run 26's slice, whose inferred clock gates had their test enable tied
       low: "SCAN FAIL: 3 of 3 chains do not shift"
     - the slice's three chains shift (5,240, 5,240 and 5,239 flops in run 37); the top's 16 chains shift
       (chains 0 to 11 through two-flop stand-ins of the slice, 12 to 14 of
       3,441 to 3,443 flops, 15 of 48 ``time_clk`` flops)
   * - ``scripts/four_state.sh``
     - a copy of the top whose core reset synchronizer never clears: six
       lane flags unknown from cycle 400, "XCHECK FAIL"
     - no control output unknown in cycles 400 to 2,999
   * - ``scripts/flat_timing.sh``
     - run 33's layout: the reset release 93.7 ps over its bound, which each
       level alone had met
     - see the table above
   * - ``scripts/vt_share.py``
     - a two-cell netlist with one SLVT cell: "OVER the 25% limit", exit 1
     - 0% SLVT at both levels
   * - ``scripts/six_cycle.sh``
     - the design itself: the walker's raw count of 9 cycles is over 6, and
       the script fails until ``signoff/pending`` lists it
     - scheduler 2 cycles; walker 9 cycles (open)
   * - ``scripts/check_route.tcl``
     - run 28's top: "no router DRC marker (12)" failed
     - both levels pass
   * - ``tools/equivalence.sh``
     - the top's stages without the slice's box: "INCONCLUSIVE (exit 2)",
       which fails
     - both levels EQUIVALENT
   * - ``scripts/power_ratios.py``
     - six invented reports with idle at 55.6% and partial at 60.0% of full load: "OVER the 15% limit", exit 1
     - idle 4.6% and partial 27.1% of the engine's full-load cell power

Sign-off
--------

``signoff run signoff/tmr_slice.toml`` ran whole on run 37 (about two hours,
beside other runs) and ended FAIL: 21 checks passed, 6 failed, the mutation
check open.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Result
     - Cause and what followed
   * - passed
     - lock, size, structure, design, bench, coverage, equiv, rtl,
       crossings, constrained, exceptions, sdc, placement, macros, grid,
       routing, LVS, parasitics, corners, power (87.7 mW at full load, of it
       53.7 mW the memories' Liberty figures), static IR drop (0.36%
       against 0.8%)
     -
   * - slack
     - -0.95 ps setup at SS in func and bist, one path from the
       ``can_tenant[0]`` port within its 54% budget; hold +14.8 ps at FF
     - open
   * - electrical
     - slew up to 402 ps (limit 320 ps) at SS on 26 scan-enable pins, in
       every mode
     - the flow's repair after the tree and routing leaves ports under case
       analysis out; open
   * - clocks
     - clock slew 119 ps (limit 60 ps) at TT at 83 of 15,721 clock pins,
       worst at the new BIST port registers beside the bucket-head memories
     - those registers share the leaves on which the tree hangs the memories'
       clock pins; open
   * - gatesim
     - all 24 netlist runs fail from random starts 1 and 3: the top's ingress
       assertion fires at the first clock edge
     - the bench held the resets low from time 0, so no falling edge cleared
       the synchronizers' random start values; it now starts each reset high
       for 1 ps and passes every RTL run from those starts; the netlist runs
       were started again and stopped to make room for the top's run
   * - drc
     - rule M4.S.2, 172 markers at the memories' pin edges
     - the GDS drew each memory's LEF pins, 24 nm from its own M4 supply
       bars; the GDS now leaves the memories empty, and
       ``signoff run ... --only drc,lvs`` on it passes both (the deck's only
       failure is the pending row that no longer has a failure under it)
   * - mutants
     - 60% of 30 (bar 85%) and 65% of 20 in control logic (bar 70%)
     - open, listed; survivors in ``26-slice-signoff.rst``
   * - record
     - ``runs/signoff.csv`` has no row
     - a whole run with ``--record`` writes it; open

The idle and partial-load power runs (``--only power`` on the variants):

=======================  ===============  ===============  ===============
Level and load           Power            Memories         Cells
=======================  ===============  ===============  ===============
slice, full (run 37)     87.745 mW        53.660 mW        34.085 mW
slice, idle              1.987 mW         1.805 mW         0.182 mW
slice, partial           86.625 mW        53.589 mW        33.036 mW
top, idle                22.815 mW        16.533 mW        6.282 mW
top, partial             24.577 mW        16.555 mW        8.022 mW
top, full                384.997 mW       367.617 mW       17.380 mW
=======================  ===============  ===============  ===============

At the top the memories' column holds the four slices at their own run's
power as well. With four slices at full load, the engine's cells draw
153.7 mW at full load, 7.0 mW idle (4.6%, limit 15%) and 41.6 mW at partial
load (27.1%, limit 35%), where the partial-load figure takes slices 1 to 3 at
the idle run's figure, since only slice 0 is loaded (``scripts/power_ratios.py``
on these six runs; the top's full-load figure comes from a power-only run of
the same configuration, since the top's whole run was still going).

A loaded slice draws nearly the same cell power at a quarter of its full
rate as at full rate: its clock runs whenever it holds work, and clock and
sequential power (27 mW) dominate. The engine meets the partial-load limit
because the other three slices sleep.

``signoff run signoff/tmr_top.toml`` on run 38 was first stopped after
seven minutes, when the machine ran out of memory with four other sign-off
runs beside it, and started again alone. When this record was written the
second run had reported:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Result
     - Cause and what followed
   * - passed
     - lock, size, structure (the unused command bits allowed), design,
       bench, coverage, equiv, rtl, crossings (the synchronizers now listed),
       constrained, exceptions, sdc, placement, macros, grid, routing, LVS,
       parasitics, corners, power
     -
   * - slack
     - setup -8.1 ps in bist at SS (``u_mbist.address`` to ``u_mbist.we_q``);
       hold -6.65 ps in shift and -5.9 ps in bist at FF at ``u_expiry1``'s
       read enable; the functional mode meets setup and hold
     - the top repairs its BIST paths for slew only (run 37); open
   * - electrical
     - no buffer at the ``time_rst_n`` and ``trst_n`` ports
     - the shift mode holds them by case analysis, and port buffering skips
       such ports; open
   * - clocks
     - clock slew 145 ps at TT at 19 clock pins and port-register skew 77 ps
       at SS at 9 registers, all at ``u_expiry1`` beside the eastern FIFO
     - open, not read further
   * - ir
     - static drop 5.48% on VDD (38.3 mV, inside ``u_slice1``) and 4.88% on
       VSS (inside ``u_slice2``) against 1.6%, with the engine at 385 mW
       (1.8 W/mm2)
     - one feed point at the centre of each bump, and M8 and M9 straps of
       1.6 um every 50 um with M7 straps over the slices: too sparse for this
       density; feed points along the straps under each 16 um pad and a
       denser upper grid are the next step
   * - not reported yet
     - DRC, gate-level simulation, mutants, levels, record
     - the run was still going when this landed

The own checks on runs 37 and 38: flat timing as in the table above, the
four-state check passes, both scan checks pass, both final netlists prove
equivalent (in CI's trial from a clean clone), SLVT 0%, the 6-cycle
measurement as in ``signoff/pending``.


