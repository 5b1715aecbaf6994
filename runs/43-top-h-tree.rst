Runs 43 and 44: the top's H-tree and the slice-interface balance
===============================================================

Runs 43 and 44 rebuild the top with its own clock structure. The RTL is the
frozen one. The slice was rebuilt from the same sources to run 41's DEF, bit
for bit.

Cause
-----

Up to run 42 the tree builder built the top's whole tree from the ``clk``
pin. It balanced the four slice clock pins against the band's registers
with the slice's largest insertion delay from the Liberty view, so the pins
were clocked at 191 to 197 ps and the band's registers at 619 to 650 ps
(run 40, clock tree stage). The slice's registers sit 387 ps behind its pin
on average, so the band's slice-interface registers were about 53 ps late
against them. Nothing placed the root at the die center.

Fix
---

``flow/tmr_top/clock.tcl`` now builds the trunk, the root and the H itself
and leaves only the band's tree to the tree builder:

- a BUFx12f beside the pin and two more up the lower channel, at most
  116 um apart, to the root at the middle of the four slice clock pins,
- two arm buffers at the root's height, one on each side of the channel,
  and a leaf buffer in the band 3 um from each slice pin,
- a band tap beside the root, below which the tree builder builds the band's
  tree through its clock gates while the slice pins are off the net.

Two other ways were tried first on the same placement. With the slice pins
behind the H during tree building, the builder balanced them against the
band and spread the band's registers over 441 ps. With the band's nets
alone given to it (``-clk_nets``), it left the branches behind the 749
clock gates unbalanced, and the band's registers spread over 137 ps.

The stage then delays the band's tap one BUFx4 at a time until the mean
clock arrival at the 1,548 slice-interface registers (those that launch into
a slice input or capture from a slice output) is within half a step of the
slice pins' mean arrival plus the slice's mean insertion delay. The
insertion delay (387.21 ps at SS) is now written by the session that writes
the slice's slow timing view. From the stage's log:

::

    clock tree: slice pins plus insertion 691.2 ps, 1548 slice-interface registers 551.7 ps, gap 139.5 ps
    clock tree: slice pins plus insertion 689.3 ps, 1548 slice-interface registers 703.9 ps, gap -14.6 ps
    clock tree: 4 delay buffers, slice-interface registers -14.6 ps from the slices' registers

The stages that time two corners now read the slice's fast view at the fast
corner. Up to run 42 its slow view stood in at both.

Run 44: the trunk fixed in place
--------------------------------

Run 43's routed top showed the trunk's three buffers bunched at the root,
which itself stood 16 um east of the die center. The tree builder had moved
the trunk and the root, which were still movable while it ran, and had put
two buffers of its own on the pin's net up the channel (at 62 and 150 um),
so the pin reached the root through five buffers. Run 44 legalizes the
trunk, the root and the band's tap and fixes them before the tree is built.
The trunk then stands at 3, 77 and 155 um up the channel and the root at the
middle of the four slice pins. The tree builder still puts one buffer of its
own at the pin. The balance ends closer:

::

    clock tree: slice pins plus insertion 644.3 ps, 1548 slice-interface registers 614.5 ps, gap 29.9 ps
    clock tree: slice pins plus insertion 644.3 ps, 1548 slice-interface registers 647.7 ps, gap -3.4 ps
    clock tree: 4 delay buffers, slice-interface registers -3.4 ps from the slices' registers

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40 / 42
     - Run 43
     - Run 44
   * - setup after routing, flow estimate
     - +2.1 ps
     - +13.7 ps
     - +2.7 ps
   * - hold after routing, flow estimate
     - +10.1 ps
     - +10.4 ps
     - +10.2 ps
   * - cells
     - 34,429
     - 34,022
     - 34,118
   * - slice-interface registers against the slices' registers
     - about 53 ps late
     - 14.6 ps late
     - 3.4 ps late
   * - slice pins plus the slice's insertion, clock tree stage
     - 582 ps
     - 689 ps
     - 644 ps

Sign-off
--------

Run 43's top ran whole once (``-j 6``). Every check but two passed (setup
+29.1 ps, hold +1.7 ps at FF, IR 1.42%), mutants stayed open, and the levels
check failed:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tmr_slice: no run of its own has judged this GDS; see 'signoff help levels'

The slice's rebuild had the DEF of run 41 but a GDS that differed from the
one that the slice's second whole run judged. The GDS writer put the time of
writing into the file. The merge now writes no time stamps, and two merges
of one DEF give the same bytes.

The slice's whole run on run 41's DEF, streamed that way, and the top's on
run 44 then ran side by side (``-j 4`` each, with ``--record``):

::

    SIGNOFF OPEN tmr_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record
    SIGNOFF FAIL tmr_top (not signed off): 27 passed; failed: levels; open: mutants; not applicable:
      frozen, antenna, rebuilt, faults, record

The top's levels check again failed with the same line. It reads the slice's
report when the top's run starts, 27 minutes after the slice's had started,
so no slice report existed yet. Run alone after both had ended:

::

    OPEN  levels       0 of 1 items passed, 14 s
            fail tmr_slice: build/signoff/tmr_slice/report.json says OPEN [open: listed at the block's level]

``scripts/signoff.sh`` now runs that check once more after the two whole
runs. Neither whole run used the bench that places a fault in one memory
(commit ``6f15d7f``). Its mutation check ran in the CI trial of that commit
and caught 24 of the top's 30 mutants (80%, from 22) and 20 of the slice's.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Run 42
     - Run 44
   * - setup slack, worst mode and corner
     - +0.6 ps (SS)
     - +28.1 ps (SS)
   * - hold slack, worst mode and corner
     - +6.6 ps (FF)
     - +4.7 ps (FF)
   * - clock latency, mean
     - 549 ps
     - 566 ps
   * - clock skew / port-register skew
     - 41.3 / 21.8 ps
     - 25.2 / 13.9 ps
   * - clock slew at TT
     - 25.5 ps
     - 30.5 ps
   * - static IR drop, worst rail
     - 1.42%
     - 1.43%
   * - power, TT
     - 33.8 mW
     - 34.1 mW

The slice's figures are those of run 41. Power ratios over both runs (with
the idle and partial runs of run 44's top): engine standard cells 152.1 mW
at full load, idle 4.6%, partial 27.0%. Flat timing on runs 41 and 44: setup
+6.0 ps at SS and hold +7.3 ps at FF in every mode.

Top IR drop with the slices' current
------------------------------------

With the slice's report in place before it started, a third whole run of
the top on run 44 (``-j 10``) counted each slice at its own run's power, and
the IR check failed where the earlier runs had passed:

::

    FAIL  ir           0 of 2 items passed, 1217 s
            fail drop/VDD: 2.8753 % (at most 1.6), 20.1 mV at u_slice1 (349.761, 359.42)
            fail drop/VSS: 2.6069 % (at most 1.6), 18.2 mV at u_slice2 (113.991, 105.07)

The run ended:

::

    SIGNOFF FAIL tmr_top (not signed off): 26 passed; failed: ir; open: mutants, levels; not applicable:
      frozen, antenna, rebuilt, faults, record

Its levels check is open on the slice's open run, and its mutation check, on
the bench of commit ``6f15d7f``, caught 24 of 30. The other figures equal the
second run's, but power now counts the slices (383.4 mW). The analysis drew
383 mW (the top's 34.1 mW and four slices at 87.3 mW)
where the earlier runs, which started before any slice report existed, drew
34.1 mW. The worst points are the slices' supply terminals, one a slice in
the drop report; the top's own cells drop at most 10.6 mV (1.51%, at the
east expiry FIFO). Whether the analysis spreads a slice's 124 mA over its M6
supply pins or takes it at one point was not examined. The next step is
more metal from the M8/M9 meshes down to the slices' pins (M7 straps over
the slices and their vias), judged by this check with the slice's report in
place. The miss stands in ``signoff/pending`` as ``tmr_top:ir``.

Clock slew at the slow corner
-----------------------------

Flat timing (``scripts/flat_timing.sh``) now also reads the slew at every
pin of the clock trees of both levels, buffers, gates and clock pins, from
the three clock ports. The specification asks for at most 60 ps at the slow
corner, and the trees miss it. Sign-off judges clock pins at TT only, where
they pass.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst tree pin, slice (run 41)
     - Worst tree pin, top (run 43)
   * - SS
     - 79.0 ps, ``clkbuf_5_8__f__017128_/A``
     - 68.7 ps, ``clkbuf_0_time_clk/A``
   * - TT
     - 64.1 ps
     - 53.3 ps
   * - FF
     - 59.3 ps
     - 46.2 ps

The first flat run on these layouts failed on it, as it should:

::

    slew: func SS 79.0 u_slice0/clkbuf_5_8__f__017128_/A 90583 top 68.7 clkbuf_0_time_clk/A
      clock slew 79.0 ps at u_slice0/clkbuf_5_8__f__017128_/A over 60 ps and not listed in signoff/pending

The slow pins are the inputs of branch buffers on long nets and the clock
pins of clock gates on widely spread leaves. Three repairs were tried on a
copy of the slice's placement, at the clock tree stage, and none was taken:

- Upsizing the drivers of slow pins, up to BUFx24, made the worst pin
  slower (95 to 104 ps at the placement estimate). The wires dominate, and
  each larger input slows the net above it.
- Repeaters on clock nets longer than 50 um unbalanced the tree. Hold repair
  then added 7,600 buffers and setup fell to -77 ps.
- At most 60 um between the tree's buffers, with upsizing, took the worst
  pin to 59.2 ps at the placement estimate. The slice's mean insertion delay
  rose from 387 to 465 ps and its setup after routing fell from +9.4 to
  +5.9 ps. At the top, synthesized again against that slice's view, the
  same setting left a gap of over 300 ps that the band's delay buffers
  hardly moved (3 ps each), and it was not studied further.

The miss stays open in ``signoff/pending`` (``clock_slew_MODE_SS``).
