Integration
===========

You integrate ``tmr_top`` as one hard macro. It contains the four hardened
``tmr_slice`` instances, the top logic and all 59 memories, and it is handed
over as the views listed at the end of this page. The port functions and
formats are in ``doc/interface.rst``, and the design behind them in
``doc/specification.rst``.

Clocks
------

The block has three clocks, all mutually asynchronous. Treat them as separate
clock groups in your constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Edge
     - Period
     - Notes
   * - ``clk``
     - south
     - 833 ps, 10 ns in ``shift``
     - core clock. The block builds its own tree from the pin: a trunk to
       the die center, an H-tree to the slices, a root gate in each slice,
       and the top's slice-interface registers balanced to the slices'
       insertion delay.
   * - ``time_clk``
     - north
     - 4 ns, 10 ns in ``shift``
     - NIC time clock. It clocks only the capture of ``time_gray``.
   * - ``tck``
     - south
     - 10 ns
     - test access port

The modes are ``func`` (``test_mode`` and ``scan_en`` at 0), ``shift``
(``test_mode`` and ``scan_en`` at 1) and ``bist`` (functional pins, with BIST
selected through the TAP).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Reset
     - Domain
     - Minimum length
     - Notes
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - The lanes are not ready for about 300 cycles after release, while
       the memories are cleared.
   * - ``time_rst_n``
     - ``time_clk``
     - 3 ``time_clk`` cycles
     - Ticks pause until NIC time is seeded again. Nothing else changes.
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles
     - Resets the TAP. After a BIST run you must also assert ``rst_n``.

Every reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain inside the block, so you may drive it from any
clock or none. The clock of the reset's own domain must run for the whole
minimum length. At power-up, assert all three resets together.

Port timing
-----------

Every lane port is registered inside the block at the die edge. The budgets
below are external delays, measured from the edge of the clock at the block's
clock pin. The block meets them with its own clock tree counted inside.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - Ports
     - Dir
     - Clock
     - External delay
     - Left inside, before uncertainty
   * - ``cmd*_valid``, ``cmd*_data``, ``ack*_ready``, ``exp*_ready``
     - in
     - ``clk``
     - 375 ps
     - 458 ps
   * - ``ack*_valid``, ``ack*_data``, ``exp*_valid``, ``exp*_data``,
       ``cmd*_ready``
     - out
     - ``clk``
     - 330 ps
     - 503 ps
   * - ``time_gray``
     - in
     - ``time_clk``
     - 40% of 4 ns, 1.6 ns
     - 2.4 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - ``clk``, 10 ns
     - 40%, 4 ns
     - 6 ns
   * - ``scan_out``
     - out
     - ``clk``, 10 ns
     - 40%, 4 ns
     - 6 ns
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - 40%, 4 ns
     - 6 ns
   * - ``tdo``
     - out
     - ``tck``
     - 40%, 4 ns
     - 1 ns, launched on the falling edge

The ready ports take the same budgets as the data of their lane, by
direction. Hold is checked with an external delay of 0 at the fast corner, so
your side must hold each input for at least the block's hold requirement at
the clock pin, which the Liberty view gives. Setup uncertainty is 25 ps and
hold uncertainty 10 ps in both directions.

Every output is characterized with a load of 10 fF and every input with a
``BUFx4_ASAP7_75t_L`` driver. A heavier load or a weaker driver takes time
out of your side of the budget, not the block's.

Time bus
--------

``time_gray`` must come from a Gray counter registered on ``time_clk`` at the
source and must change by exactly one count per ``time_clk`` cycle. The block
captures all 48 bits on ``time_clk`` and synchronizes them into ``clk`` with
two flip-flops. The bit skew of ``time_gray`` at the block's pins must stay
within one core period (833 ps), and every bit must meet the 1.6 ns budget
above. A step of NIC time, or a value that breaks the one-count rule, pauses
the tick count until two successive samples agree. It never makes a timer
expire early.

Scan and BIST
-------------

With ``test_mode`` high the block has 16 scan chains, ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz on ``clk`` and ``time_clk`` while
``scan_en`` is high. Chains 0 to 11 run through the slices (chains 3s to
3s+2 in slice s) and chains 12 to 15 through the top. Drive ``clk`` and
``time_clk`` from the same tester clock in ``shift``. The chain lengths are in
``scripts/scan_shift.sh``, which shifts every chain of the final netlists and prints each
length. In functional use tie ``test_mode`` and
``scan_en`` to 0.

Memory BIST runs through the TAP on ``tck``, ``tms``, ``tdi``, ``tdo`` and
``trst_n`` (IDCODE ``32'h1000_0001``):

1. Load ``BIST_CTRL`` and write ``01`` to select BIST.
2. Write ``11`` to start the five engines.
3. Poll ``BIST_STATUS`` until bits 4:0 are all 1, about 2,600 ``clk``
   cycles later. Bits 9:5 give a failure for slices 0 to 3 and the top.
4. Write ``00`` and assert ``rst_n``, because the memories then hold test
   patterns.

``clk`` must run at 833 ps during the run. The command lanes are not ready
while BIST is selected.

Supply
------

The block has one supply domain, VDD and VSS, with no power switches. It is
fed from bumps at a 50 um pitch over the whole die. VDD bumps sit at x and y
equal to 25.28 + 50k um from the die's corner and VSS bumps 25 um further in
both directions, on every grid point at least 10 um inside the die edge. That
gives 81 VDD and 81 VSS bumps, each a pad about 16 um wide. The bumps land on
the block's M8 and M9 meshes, which carry a strap of each net every 10 um.

The block's static IR limit, 3% at 1.25 times its peak power, covers the drop
from the bumps to every cell. Any drop in the package and the bumps
themselves is outside it.

Floorplan
---------

The die is 400.032 × 411.75 um. This figure comes from the first cell
estimate and is replaced by the outline derived at RTL freeze
(``doc/specification.rst``, section Frozen outline). The block uses every
layer from M1 to M9, so the chip routes nothing across it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Ports
   * - west
     - ``cmd0_*``, ``cmd1_*``, ``ack0_*``, ``ack1_*``, on the logic band
       between the slice rows
   * - east
     - ``exp0_*``, ``exp1_*``, on the logic band
   * - north
     - ``time_clk``, ``time_rst_n``, ``time_gray``, at the upper channel
   * - south
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``, ``tck``, ``tms``,
       ``tdi``, ``tdo``, ``trst_n``, at the lower channel

Hand-off views
--------------

``make handoff`` builds these views from a clean checkout into
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the merged layout of ``tmr_top`` with the four slices, and the
       slice's own layout; the memories are empty cells of their names
   * - LEF
     - the abstract of ``tmr_slice`` (outline, pins on M5, blockages, M6
       supply pins); the top's own abstract is not written yet
   * - Liberty
     - timing models of ``tmr_slice`` at the SS, TT and FF corners, each
       written in a session of its own from constraints without a driving
       cell; the top's own models are not written yet
   * - Netlist
     - the final Verilog netlist of each level, with scan stitched
   * - SPEF
     - the extracted wires of each level (the kit has one set of RC rules,
       which serves every corner)
   * - DEF
     - the final, routed and filled database of each level
   * - SDC
     - the constraints of each level in ``func``, ``shift`` and ``bist``

Figures that rest on the abstract memory models (macro timing and power) are
estimates.
