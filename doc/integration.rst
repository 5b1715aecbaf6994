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

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff``, one folder for each level, and builds whatever is
missing from a clean checkout first. Each file is named after its level, as
in ``tmr_top.lef`` and ``tmr_top_ss.lib``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``NAME.gds``
     - the layout for the chip's GDS. The top's holds the four slices, and
       the memories are empty cells of their names.
   * - ``NAME.lef``
     - the abstract for placing and routing the chip. It gives the frozen
       die (463.752 × 464.130 um for the top) and blocks every layer that
       the level uses over the whole die. The top's signal pins lie on the
       edges in the table above, on M4 and M5. Its VDD and VSS pins are the
       M9 straps under the 81 bumps of each net, 16 um long. The slice's
       supply pins are its M6 straps.
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing models for the chip's timing at each corner, with the clock
       tree counted inside
   * - ``NAME.v``
     - the final netlist with the scan chains, for simulation, equivalence
       checks and flat timing
   * - ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
     - the extracted wires, for flat timing with the netlist
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_bist.sdc``
     - the level's constraints in each mode, for timing with the netlist
       and SPEF
   * - ``NAME.def``
     - the routed and filled database, for checks that need the wires

Use the Liberty models and the LEF to build and time the chip. Time the
netlist with its SPEF and SDC where you need the paths inside the block, for
example to check hold at its ports against your own clock tree.

Each Liberty model is written in a session of its own with one corner loaded,
from the functional constraints without driving cells, on the built clock
trees and the extracted wires. With several corners loaded, the fast model
would take the slow corner's clock-to-output, and a driving cell on a port
would be counted into every arc from it. The model ignores case analysis, so the
test-mode bypass of each reset synchronizer is cut by hand. The models
therefore hold the functional and BIST paths but not scan shift. The top's
models take the slices by their model of the same corner.

The kit has one set of RC rules, so the SS (max RC), TT and FF (min RC) SPEF
files hold the same extraction, as a comment line in each says.

The SDC files stand alone. The project's constraints count the port budgets
from the register clock pin nearest the mean clock arrival, which a helper of
the sign-off tool finds on the layout. ``scripts/handoff_sdc.tcl`` reads each
mode's constraints on the final layout with SS, TT and FF loaded, inlines the
files that they source, and writes the clock and reference pin that the helper
chose in its place. The helper picks the pin nearest the mean at all three
corners at once. Each file says at its head that it is generated, by which
script and from which constraints.

``make handoff-check`` reads the views back in a fresh timing session: the
top's netlist, SS SPEF and functional SDC, with the slices by their hand-off
LEF and SS model. It writes the worst path from each input and to each output
at SS to ``build/handoff_check/port_paths_ss.rpt``, and fails if a reference
pin is missing from the netlist, if a port path has negative setup or hold
slack, or if the top's models or LEF lack a port of the netlist or a bump pin.

Figures that rest on the abstract memory models (macro timing and power) are
estimates.
