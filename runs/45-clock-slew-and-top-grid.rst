Runs 45 to 51: clock slew at the slow corner, the top's grid and hold margin
=============================================================================

Run 45 rebuilt the slice's clock tree for the 60 ps slew limit at the slow
corner. Runs 46 to 51 rebuilt the top on that slice: a power grid sized for
the slices' current, buffers at the time and test clock pins, and trials of
a larger hold margin. The outlines of both levels are now the frozen ones,
fixed in the flow (4,141 sites by 751 rows for the slice core, 8,548 by
1,711 for the top), and the floorplan stops when the netlist no longer fits.
Rebuilt from the fixed outlines, runs 41 and 44 came out bit for bit the
same.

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
   * - run 47: M7 every 2.56 um, two 1.5 um M8/M9 straps of each net every 10 um
     - 1.24% / 1.23%
     - 0.63% / 0.52%
   * - run 50: as run 47, but M7 every 2.56 um over the slices only
     - 1.23% / 1.25%
     - 0.71% / 0.61%

The limit is 1.9%. Over the band, M7 at 2.56 um took routing room from the
east FIFO's pins: run 49 left 31 router markers there (M4 spacing at the
macro's edge), which a second route of the marked nets, another seed, spread
tracks or routing those nets first did not clear. Run 50 keeps 5.12 um over
the band and routes with no marker.

Top hold margin
---------------

Sign-off read +4.7 ps of hold at FF on run 44 (a scan path between two band
registers behind different clock gates). Two ways to pad hold further were
tried and not taken:

- 20 ps in hand everywhere (run 46) added 6,900 hold buffers, and those on the
  expiry lanes' ready inputs cost their port paths 37 ps of setup after
  routing (-36.8 ps).
- 20 ps inside and 10 ps on the ports' paths, with 15 ps of setup kept
  (runs 47 and 48), still left -28.1 and -36.0 ps on the same paths. The
  shared input logic of those paths fans out to 60 registers, and the hold
  buffers of the inner paths sit on it.

Runs 49 to 51 keep 10 ps, as run 44 did.

Clock pins of the time and test clocks
--------------------------------------

In run 44 the time clock's root buffer sat 91 um from its pin and saw
68.7 ps of slew at SS, driven by the outside driver alone. A buffer beside
each of the ``time_clk`` and ``tck`` pins now drives the tree. Flat timing on
run 50 read at most 45.6 ps there at FF, and 70.4 ps at SS at one band clock
gate (``clockgate$_260/CLK``), which run 51 addresses with the slice's 60 um
spans in the band's tree.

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
     - -36.8 / +0.7 ps
     - 0
     - 38,895
     - hold 20 ps everywhere (M8/M9: one strap a net every 10 um)
   * - 47
     - top
     - -28.1 / +3.8 ps
     - 0
     - 38,436
     - two M8/M9 straps a net every 10 um, hold 20 ps, setup kept 15 ps
   * - 48
     - top
     - -36.0 / +3.3 ps
     - 0
     - 39,025
     - hold 20 ps inside, 10 ps on ports' paths
   * - 49
     - top
     - +2.6 / +10.1 ps
     - 31
     - 33,841
     - hold 10 ps, M7 2.56 um everywhere
   * - 50
     - top
     - +11.6 / +10.1 ps
     - 0
     - 33,848
     - M7 2.56 um over the slices only

Flat timing on runs 45 and 50, every mode: setup +19.8 ps at SS, hold
+10.6 ps at FF.
