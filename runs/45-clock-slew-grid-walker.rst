Runs 45 to 59: clock slew, the top's grid and hold margin, a walker change
==========================================================================

Run 45 rebuilt the slice's clock tree for the 60 ps slew limit at the slow
corner. Runs 46 to 57 rebuilt the top on that slice: a power grid sized for
the slices' current, buffers at the time and test clock pins, trials of a
larger hold margin and of the band's tree, and a fix for a FIFO's pin access.
Runs 58 and 59 tried a walker change for the 6-cycle target. The outlines of both levels are now the frozen ones,
fixed in the flow (4,141 sites by 751 rows for the slice core, 8,548 by
1,711 for the top), and the floorplan stops when the netlist no longer fits.
Rebuilt from the fixed outlines, runs 41 and 44 gave the same figures at
every stage.

Slice clock tree (run 45)
-------------------------

The slowest tree pins of run 41 were the inputs of branch buffers on long
nets and the clock pins of widely spread clock gates:

::

    slew 79.3 clkbuf_5_8__f__017128_/A BUFx12f_ASAP7_75t_R
    slew 77.4 clkbuf_3_4_0__017128_/A BUFx12f_ASAP7_75t_R
    slew 70.6 {clockgate$_268/CLK} ICGx2_ASAP7_75t_L
    over60 110

The tree builder spaces its cells by its own rule, up to about 100 um at the
slow corner, where a BUFx12f drives about 60 um of M5 clock wire and a few
large inputs within 60 ps. Three settings were tried on copies of run 41's
placement, each routed and read at SS on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Worst tree pin (SS)
     - Routed setup
     - Taken
   * - builder's own spans (run 41)
     - 79.3 ps, 110 pins over 60
     - +9.4 ps
     - no
   * - at most 80 um apart, wide rule on every level
     - 97.3 ps (gate clock pins)
     - +8.5 ps
     - no
   * - at most 60 um apart
     - 59.1 ps (memory clock buffers)
     - +6.4 ps
     - no
   * - at most 60 um apart, BUFx12f at each memory
     - 57.0 ps (a leaf buffer's input)
     - +6.9 ps
     - yes (run 45)

The slice's mean insertion delay at SS rose from 387.2 to 469.8 ps, which the
top's band takes up by its own balancing. The slice has 109,334 cells (was
108,084) and routes with no marker.

Top power grid
--------------

The top's whole run on run 44 read 2.88% VDD and 2.61% VSS against 1.9%, at
the slices' supply terminals. Its ``ir/VDD.current.csv`` shows how the
analysis draws a slice's current. Of the 2,068 V6 via arrays under
``u_slice0``, those of the one M7 strap at x = 116.0 um carry 1.2 to 1.8 mA
each and the median one 7.7 uA, and every M6 supply pin carries about 2 mA
from x = 113.991 um to that strap:

::

    M6,113.9910,264.3800,M6,116.0000,264.3800,2.304e-03
    M6,113.9910,324.8600,M6,116.0000,324.8600,2.257e-03
    V6 vias in slice0 2068, sum 134.1 mA, median 0.0077 mA

So the analysis draws each slice's 125 mA at the middle of each of its 47 M6
supply pins, all on one line down the slice's centre (x = 113.991 um for
``u_slice0``). A real slice draws its current along its straps, where its
cells and memories sit. ``scripts/ir_spread.sh`` stands in for that case. It
solves the top's grid from the same bumps, with the top's cell powers of the
sign-off run and each slice at its own run's power, once with the slice's
pins as they are and once with each M6 pin cut into 2.56 um pieces, so that
the current enters along the straps. With the pins whole it reproduces the
sign-off figure (2.869% against 2.875%) and fails, as it should.

The grid was then sized from the slices' current (the specification's Power
grid section). Each check below was run on the routed top:

.. list-table::
   :header-rows: 1

   * - Grid
     - Pins whole, VDD / VSS
     - Pins cut, VDD / VSS
   * - run 44: M7 every 5.12 um, one 1.6 um M8/M9 strap of each net every 10 um
     - 2.87% / not run (sign-off 2.88% / 2.61%)
     - 1.26% / 1.05%
   * - trial: M7 every 2.56 um, 2.0 um M8/M9 straps every 10 um
     - 2.18% / not run
     - not run
   * - run 48: M7 every 2.56 um, two 1.5 um M8/M9 straps of each net every 10 um
     - 1.24% / 1.23%
     - 0.63% / 0.52%
   * - run 51: as run 48, but M7 every 2.56 um over the slices only
     - 1.23% / 1.25%
     - 0.71% / 0.61%

The limit is 1.9%. Run 57, which the release run rebuilt, has run 51's grid.

FIFO pin access
---------------

Runs 50 and 53 left 31 and 33 router markers, all at the pins of the west
expiry FIFO (M4 spacing and end-of-line rules within 16 nm of the macro's
edge blockage); the runs between them, with the same floorplan, routed clean.
The pins are 24 nm squares at the macro's east edge, 76 nm from its M4
blockage, and the router had reached some of them by vias on the M5 track in
that strip, whose M4 came too close to the blockage. Routing the marked nets
again, with other seeds, with wires off the tracks, first, or with every net
of the FIFO torn up, left 11 to 47 markers. Shifting the FIFO by 16 nm to put
an M5 track over its pins moved its own supply pins into the way (798
markers, run 54). A routing obstruction on M5 over the strip (run 55) leaves
the pins to the track outside the edge and to M4, and run 53's placement then
routes with no marker; every run since has routed clean.

Top hold margin
---------------

Sign-off read +4.7 ps of hold at FF on run 44 (a scan path between two band
registers behind different clock gates). Padding hold further was tried
three ways and not taken:

- 20 ps in hand everywhere (run 46) added 4,400 hold buffers, and those on
  the expiry lanes' ready inputs cost their port paths 37 ps of setup after
  routing (-36.8 ps).
- The same with 15 ps of setup kept in hand routed at +9.7 ps on one
  placement (run 47) and at -28.1 ps on the next (run 48, the new grid).
- 20 ps inside and 10 ps on the ports' paths (run 49) left -36.0 ps on the
  same paths: their shared input logic fans out to 60 registers, and the
  inner paths' hold buffers sit on it.

In every one of them the routed hold of the ready-input paths stayed at 1 to
4 ps, below the inner paths' margin. Runs 50 on keep 10 ps, as run 44 did.

Clock pins of the time and test clocks, and the band's tree
-----------------------------------------------------------

In run 44 the time clock's root buffer sat 91 um from its pin and saw
68.7 ps of slew at SS, driven by the outside driver alone. A buffer beside
each of the ``time_clk`` and ``tck`` pins now drives the tree; flat timing
reads at most 45.6 ps there. The band's own tree was tried three ways, each
read by flat timing at SS on the routed top:

.. list-table::
   :header-rows: 1

   * - Band tree
     - Worst band tree pin (SS)
     - Routed setup / hold
     - Taken
   * - builder's own spans (run 51)
     - 70.4 ps, a clock gate's pin
     - +11.6 / +10.1 ps
     - no
   * - at most 60 um apart (runs 52, 57)
     - 67.4 ps, a leaf with twelve clock gates over 50 um
     - +16.3 / +10.4 ps
     - yes
   * - also a leaf's sinks within 30 um (run 55)
     - 68.9 ps, a leaf with seventeen clock gates
     - +6.8 / +10.7 ps
     - no
   * - also at most 10 sinks a leaf (run 56)
     - 62.3 ps, a leaf buffer's input
     - +0.8 / +4.1 ps
     - no

A clock gate's clock pin loads a leaf like several flops, and the band holds
749 gates. The last setting came nearest but gave up the hold margin
that sign-off needs, so the top's clock slew at SS stays open in
``signoff/pending``.

Walker change (runs 58 and 59)
------------------------------

A change of the walker and calendar met the specification's 6-cycle target
for the next bucket's head by the walker's own count in every bench run
(worst raw gap 6 cycles, was 11), with a two-stage find-first, per-bank
detach slots and engines between buckets first on the leaf and detach ports.
Its slice synthesized to 95,045 cells (was 89,883), placed at -65.6 ps (TNS
-9.2 ns) and routed at -43.0 ps (TNS -21.8 ns), run 58; the worst path ran
27 cells from the walker's engine state to its per-bank detach counts. The
detach picks were then rebuilt from registered per-bank flags and one-hot
selects, and the slice placed at +7.7 ps with TNS 0 (run 59), and routed at
-2.6 ps with this flow's clock tree settings.

A review of the change (``doc/design_review.rst``, row 26) found that an
engine's window is fixed when it loads its tables, so a bucket that falls
due during a walk waits for the engine's next grant. Counted across the end
of a grant, the change's worst next head read was 23 cycles in the workload
run, against 11 for the frozen RTL. The change was taken out twice, after
run 58 and after the review, and stays in the history (commits ``8556d17``
and ``0198790``) for the next attempt, which must also widen the window at
a list end.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Routed setup / hold
     - Markers
     - Cells
     - Note
   * - 45
     - slice
     - +6.9 / +20.0 ps
     - 0
     - 109,334
     - 60 um tree spans, BUFx12f at memories
   * - 46
     - top
     - -36.8 / +2.4 ps
     - 0
     - 38,474
     - hold 20 ps; M7 2.56 um; one M8/M9 strap a net every 10 um
   * - 47
     - top
     - +9.7 / +1.2 ps
     - 0
     - 38,528
     - as 46, 15 ps of setup kept by hold repair
   * - 48
     - top
     - -28.1 / +3.8 ps
     - 0
     - 38,436
     - as 47, two M8/M9 straps a net every 10 um
   * - 49
     - top
     - -36.0 / +3.3 ps
     - 0
     - 39,025
     - hold 20 ps inside, 10 ps on the ports' paths
   * - 50
     - top
     - +3.5 / +8.6 ps
     - 35
     - 33,841
     - hold 10 ps; markers at the west FIFO's pins
   * - 51
     - top
     - +11.6 / +10.1 ps
     - 0
     - 33,848
     - M7 2.56 um over the slices only
   * - 52
     - top
     - +16.3 / +10.4 ps
     - 0
     - 34,240
     - band tree spans 60 um
   * - 53
     - top
     - +2.5 / +10.7 ps
     - 33
     - 34,264
     - leaf sinks within 30 um; markers at the west FIFO's pins
   * - 54
     - top
     - +13.3 / +1.5 ps
     - 798
     - 34,839
     - FIFOs shifted onto the M5 tracks
   * - 55
     - top
     - +6.8 / +10.7 ps
     - 0
     - 34,281
     - M5 kept off the FIFOs' pin strips
   * - 56
     - top
     - +0.8 / +4.1 ps
     - 0
     - 35,694
     - at most 10 sinks a leaf
   * - 57
     - top
     - +12.2 / +10.4 ps
     - 0
     - 34,161
     - band spans 60 um, M5 kept off the pin strips
   * - 58
     - slice
     - -43.0 / +20.0 ps
     - 0
     - 118,618
     - walker change (placed -65.6 ps), taken back out
   * - 59
     - slice
     - -2.6 / +20.0 ps
     - 0
     - 115,212
     - walker change with rebuilt detach picks (placed +7.7 ps); not taken

Flat timing on runs 45 and 57, every mode: setup +19.8 ps at SS, hold
+10.4 ps at FF. Run 50's figures are from the route stage; its extraction
stopped on the markers.
