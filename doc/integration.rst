Integration
===========

You integrate ``tmr_top`` as one hard macro. It contains the four hardened
``tmr_slice`` instances, the top logic and all 59 memories on a frozen die of
463.752 × 464.130 um (215,241 um²), with one supply domain and three clocks.
The port functions and formats are in the interface description
(``doc/interface.rst``), and the design behind them in the specification
(``doc/specification.rst``).

Outline and pins
----------------

The slices stand in a 2 × 2 arrangement. A logic band between the upper and
lower rows holds all top logic and the top's three memories, and a channel
between the left and right columns carries the time bus from the north edge
and the clock and test signals from the south edge (specification, section
Frozen outline).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Die
     - 463.752 × 464.130 um
   * - Slices
     - 225.774 × 204.930 um each, placed R0 (upper left), MY (upper right),
       MX (lower left) and R180 (lower right)
   * - Logic band
     - 52.086 um high, across the whole die
   * - Channel
     - 9.978 um wide, above and below the band
   * - Layers
     - signals on M1 to M7, supply meshes on M8 and M9

The block occupies every layer from M1 to M9 over the whole die, so you route
nothing across it. The signal pins sit on four stretches of the die edge:

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 32

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place
   * - west
     - ``cmd0_*``, ``cmd1_*``, ``ack0_*``, ``ack1_*``
     - 232
     - M4
     - along the band's height
   * - east
     - ``exp0_*``, ``exp1_*``
     - 132
     - M4
     - along the band's height
   * - north
     - ``time_clk``, ``time_rst_n``, ``time_gray``
     - 50
     - M5
     - across the mouth of the upper channel
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 41
     - M5
     - across the mouth of the lower channel, ``clk`` in the middle

Each group is spread evenly over its stretch, starting 1 um in from either
end. The LEF gives the exact place of every pin.

Port timing
-----------

The budgets below are external delays. Each counts from the clock's arrival
at a reference register inside the block, the register clock pin nearest the
mean arrival of that clock, and not from the clock pin. Your registers on a
lane should therefore see ``clk`` about one insertion delay of the block (see
Clocks) after the edge at its pin. The Liberty models count the block's tree
inside their arcs, so timing the chip with them checks this for you. The
stand-alone SDC files name each reference pin.

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 22 22

   * - Ports
     - Dir
     - Clock
     - ``func`` and ``bist``
     - ``shift``
   * - ``cmd*_valid``, ``cmd*_data``, ``ack*_ready``, ``exp*_ready``
     - in
     - ``clk``
     - 375 ps
     - 4 ns
   * - ``cmd*_ready``, ``ack*_valid``, ``ack*_data``, ``exp*_valid``,
       ``exp*_data``
     - out
     - ``clk``
     - 330 ps
     - 4 ns
   * - ``time_gray``
     - in
     - ``time_clk``
     - 1.6 ns
     - 4 ns
   * - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - held at 0
     - held at 1
   * - ``scan_in[14:0]``
     - in
     - ``clk``
     - hold only
     - 4 ns
   * - ``scan_out[14:0]``
     - out
     - ``clk``
     - hold only
     - 4 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``time_clk``
     - hold only
     - 4 ns
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - 4 ns
     - 4 ns
   * - ``tdo``
     - out
     - ``tck``
     - 4 ns, launched on the falling edge
     - 4 ns

Ports other than the lanes get 40% of their clock's period. At 833 ps the
lane budgets leave the block 458 ps behind each input and 503 ps ahead of
each output, before uncertainty. Setup uncertainty is 25 ps and hold
uncertainty 10 ps, and cells and wires are derated by 5% (the memories by
10%, since their models have one corner). Hold is checked at the fast corner
with an external delay of 0 on every port, so your side must hold each input
at least as long as the Liberty model asks. Every output is characterized
with a load of 10 fF and every input with a ``BUFx4_ASAP7_75t_L`` driver. A
heavier load or a weaker driver takes time out of your side of the budget,
not the block's.

``time_gray`` must come from a Gray counter registered on ``time_clk`` at the
source and must change by exactly one count per ``time_clk`` cycle. The block
captures all 48 bits on ``time_clk`` and synchronizes them into ``clk`` with
two flip-flops, and the bit skew at its pins must stay within one ``clk``
period. A step of NIC time, or a value that breaks the one-count rule, pauses
the tick count until two successive samples agree. It never makes a timer
expire early.

Clocks
------

The three clocks are mutually asynchronous in ``func`` and ``bist``. The
block bounds its own crossings between them to one ``clk`` period and
synchronizes each one, so you can treat them as separate clock groups.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 14 36

   * - Clock
     - Edge
     - ``func``
     - ``shift``
     - ``bist``
     - Drives
   * - ``clk``
     - south
     - 833 ps
     - 10 ns
     - 833 ps
     - every register and memory outside the two below
   * - ``time_clk``
     - north
     - 4 ns
     - 10 ns
     - 4 ns
     - the ``time_gray`` capture register and the time reset synchronizer
   * - ``tck``
     - south
     - 10 ns
     - 10 ns
     - 10 ns
     - the TAP

The modes are ``func`` (``test_mode`` and ``scan_en`` at 0, BIST not
selected), ``shift`` (``test_mode`` and ``scan_en`` at 1, every reset
released) and ``bist`` (``test_mode`` and ``scan_en`` at 0, BIST selected
through the TAP). In ``shift`` the constraints give ``clk`` and ``time_clk``
the same waveform, so drive both in phase from the tester.

The block builds the tree of ``clk`` from its pin (specification, section
Clocking). A trunk of buffers at most 116 um apart runs up the lower channel
to a root at the middle of the four slice clock pins. The root drives an H to
a buffer beside each slice's pin and a tap into the band's tree. Each slice
gates its whole clock at its root behind the pin. The band's tap is delayed
one buffer at a time until the mean arrival at the top's 1,558
slice-interface registers (those that launch into a slice or capture from
one) is within half a step of the arrival at the slice pins plus the slice's
mean insertion delay. Both sides of every slice port then see nearly the same
edge, 14.2 ps apart in run 69 (seven delay buffers, each step about 33 ps).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Mean ``clk`` insertion delay (run 69)
     - SS
     - TT
     - FF
   * - slice, its clock pin to its registers
     - 479.62 ps
     - 343.06 ps
     - 265.50 ps
   * - top, its pin to the slice pins plus the slice's insertion
     - 794.1 ps
     - not recorded
     - not recorded
   * - top, its pin to the slice-interface registers
     - 808.2 ps
     - not recorded
     - not recorded

The slice's figures are measured in the sessions that write its timing views,
one corner a session, and the top's at the clock tree stage, which runs at
SS. The records hold no top insertion delay at TT or FF, and none for
``time_clk`` or ``tck``. The Liberty model of each corner counts the trees
inside its arcs, so take the top's figures at TT and FF from there.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Reset
     - Domain
     - Minimum length
     - Effect
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - clears every control register of the top and the slices. The lanes
       are not ready for about 300 cycles after release, while the memories
       are cleared.
   * - ``time_rst_n``
     - ``time_clk``
     - 3 ``time_clk`` cycles
     - pauses the ticks until NIC time is seeded again and changes nothing
       else
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles
     - resets the TAP, its instruction (IDCODE) and ``BIST_CTRL``

Every reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain inside the block, so you may drive it from
any clock or none. ``clk`` must run for the whole minimum length of
``rst_n``, and ``time_clk`` for that of ``time_rst_n``. ``trst_n`` needs no
``tck`` edge, because it clears the TAP and ``BIST_CTRL`` as soon as it
falls. After it rises, the TAP ignores TMS on the first two rising edges of
``tck`` and follows it from the third. ``rst_n`` goes from the pin to the
top's synchronizer and to one in each slice, and the block bounds its
release to one ``clk`` period from the pin to every synchronizer (600 ps in
the top and 233 ps in the slice).

At power-up, assert all three resets together. ``trst_n`` must be among them,
because the TAP's BIST select is unknown until it is cleared. The three may
be released in any order, and ``tck`` may stay idle throughout, as on a
board with no JTAG host. The testbench's resets run asserts them together at
their minimum lengths, with ``tck`` idle or starting only after ``rst_n``
ends, and at random lengths and starting times. After a BIST run you must
assert ``rst_n`` again, because the memories then hold test patterns.

Supply
------

The block has one supply domain, VDD and VSS, with no power switches. It is
fed from bumps on a 50 um grid over the whole die, with every grid point at
least 10 um inside the die edge carrying a bump:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Net
     - Bump centres, x and y from the die's lower left corner
     - Bumps
   * - VDD
     - 25.28 + 50k um
     - 81 (9 × 9)
   * - VSS
     - 50.28 + 50k um, 25 um further than VDD in both directions
     - 81 (9 × 9)

A bump is a pad about 16 um wide. The M8 and M9 meshes carry two VDD and
two VSS straps every 10 um (1.5 um wide), so three M9 straps of a bump's net
run under each pad. The LEF has a supply pin on M9 at each bump. Sign-off
feeds each bump at four points along each of its straps, 4 um apart, 972
points a net (``signoff/tmr_top.bumps.toml``).

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Power at TT, full load, with the memories
     - Value
     - Source
   * - engine, the top with its four slices
     - 390.7 mW
     - run 69, whole sign-off run
   * - each slice
     - 89.2 mW
     - run 69
   * - the top alone
     - 33.7 mW
     - run 69
   * - engine standard cells
     - 159.4 mW (top 17.0, slices 4 × 35.6)
     - run 69
   * - idle and partial load, standard cells
     - 4.3% and 27.2% of full load
     - run 69

Full load means all four slices inserting and draining at full rate. The
memory figures rest on abstract macro models, so they, and every timing and
IR figure that uses them, are estimates.

The static IR limit is 3% at 1.25 times the full-load power, which is 2.4% at
full-load power. It covers the drop from the bumps to every cell and is split
between the levels. The drop in the package and in the bumps themselves is
outside it and is yours to budget.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Level
     - Measured from
     - Limit
     - Measured
   * - ``tmr_slice``
     - slice supply pins to every cell and macro pin
     - 0.5%
     - 0.34% (run 69)
   * - ``tmr_top``
     - bumps to every top cell and slice supply pin
     - 1.9%
     - 1.35% (run 69), 0.79% with the slices' current spread along their
       straps
   * - engine
     - bumps to every cell
     - 2.4%
     -

The figures of the top's grid now in the flow are given in ``runs/`` and in
the README's targets table.

Test
----

Full scan uses multiplexed scan flops on 16 chains, ``scan_in[i]`` to
``scan_out[i]``. The TAP and the reset synchronizers stay off the chains.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - Chains
     - Clock
     - Through
     - Flops
   * - 3s, 3s+1, 3s+2
     - ``clk``
     - chains 0, 1 and 2 of slice s
     - 5,240, 5,240, 5,239
   * - 12 to 14
     - ``clk``
     - the top's band
     - about 3,456 each
   * - 15
     - ``time_clk``
     - the ``time_gray`` capture register
     - 48

The lengths are those of the final netlists of runs 41 and 44.
``scripts/scan_shift.sh`` shifts every chain of a final netlist and prints its
length and whether it inverts. No chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - While high
   * - ``test_mode``
     - each reset synchronizer passes its pin straight through, and each
       slice's root clock gate is open
   * - ``scan_en``
     - the scan flops shift, and the clock gates that synthesis added are
       open. It has its own buffer tree.

Shift the chains in the ``shift`` mode given under Clocks. For capture, take
``scan_en`` low with ``test_mode`` still high, and the synthesized clock
gates follow their enables.

The TAP follows IEEE 1149.1 with a four-bit instruction register, which
captures ``0001``. It has no boundary scan register. Test-Logic-Reset selects
IDCODE and clears the BIST select. ``tdo`` changes on the falling edge of
``tck``, only in Shift-IR and Shift-DR, and holds its last bit in every other
state, since it has no high-impedance state, except that ``trst_n`` clears it
to 0.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, ``32'h1000_0001``
   * - BIST_CTRL
     - 0010
     - 2 bits. Bit 0 selects BIST, and writing bit 1 as 1 starts it. A
       capture reads the select in bit 0 and 0 in bit 1.
   * - BIST_STATUS
     - 0011
     - 10 bits, read only, in the table below
   * - BYPASS
     - 1111
     - 1 bit. Every other code selects it too.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - BIST_STATUS bits
     - Content
   * - 3:0
     - done, slices 0 to 3
   * - 4
     - done, the top's memories
   * - 8:5
     - fail, slices 0 to 3
   * - 9
     - fail, the top's memories

Each of the five engines runs March C- (10 operations on 256 addresses) on
all of its memories at once, at core speed, and finishes 2,563 ``clk``
cycles after the start. The status crosses into ``tck`` through two
flip-flops for each bit. A unit's done bit is raised two ``clk`` cycles after
its fail bit has settled, which is longer than the 833 ps bound on the
crossing, so every capture that shows a unit done also shows its final fail
bit. The status reads 0 while BIST is not selected, and ``rst_n`` and each
start clear it. To run BIST, with ``test_mode`` and ``scan_en`` low and
``clk`` at 833 ps:

1. Load ``BIST_CTRL`` and write ``01`` to select BIST. The command lanes are
   not ready while BIST is selected.
2. Write ``11`` to start the five engines.
3. Load ``BIST_STATUS`` and poll it until bits 4:0 are all 1. Bits 9:5 of
   that same capture name the units with a failing memory.
4. Write ``00`` to ``BIST_CTRL``, or reset the TAP, and then assert
   ``rst_n``.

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
       edges given under Outline and pins, on M4 and M5. Its VDD and VSS
       pins are the M9 straps under the 81 bumps of each net, 16 um long.
       The slice's supply pins are its M6 straps.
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
would be counted into every arc from it. The model ignores case analysis,
so the test-mode bypass of each reset synchronizer is cut by hand. The
models therefore hold the functional and BIST paths but not scan shift. The
top's models take the slices by their model of the same corner.

The kit has one set of RC rules, so the SS (max RC), TT and FF (min RC) SPEF
files hold the same extraction, as a comment line in each says.

The SDC files stand alone. The project's constraints count the port budgets
from the register clock pin nearest the mean clock arrival, which a procedure
of the sign-off tool finds on the layout. ``scripts/handoff_sdc.tcl`` reads
each mode's constraints on the final layout with SS, TT and FF loaded,
inlines the files that they source, and writes the clock and reference pin
that the procedure chose in its place. The procedure picks the pin nearest
the mean at all three corners at once. Each file says at its head that it is generated, by which
script and from which constraints.

``make handoff-check`` reads the top's netlist, SS SPEF and functional SDC
back in a fresh timing session, with the slices by their hand-off LEF and SS
model. It writes the worst path from each input and to each output
at SS to ``build/handoff_check/port_paths_ss.rpt``, and fails if a reference
pin is missing from the netlist, if a port path has negative setup or hold
slack, or if the top's models or LEF lack a port of the netlist or a bump pin.

Open items
----------

The engine is not signed off: run 69's sign-off, on the RTL with the busy
rule, missed the mutation bar at both levels, and the slice's clock and
constraint checks timed out, so the top's check of the slice's report fails
too (see ``runs/69-busy-rule.rst`` for what the runs judged). The items below are
still open in the sign-off record (``signoff/pending``) and the project
status (``README.md``), and each says what it means for your integration.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Status
   * - Mutation bar
     - The benches catch 21 (slice) and 22 (top) of the 30 drawn mutants
       against 26. This is a measure of the tests, not of the design.
   * - Walker's next head read
     - The next bucket's head is read up to 20 cycles after the previous
       bucket's last entry (7 in the workload run), against 6. The insert
       and expiry rates of 2.0 a cycle and the rate of 0.5 a cycle with one
       due timer per tenant are still met. The walker changes that were
       tried are not in this design.
   * - Size
     - The engine places to 540,928 cells against the requirements' 265,000,
       at 24 tenants a slice, the lowest accepted value, so it serves 96
       tenants.
   * - Design weaknesses
     - The design review lists the scheduler's bounded slip of one weight-1
       stride, no bench run reaching a virtual-time span of 2\ :sup:`30`
       (rows 18 and 19), labels of a backlogged tenant that do not follow a
       raise to the floor (row 39), merge-order checks that fail on some
       seeds of the fairness run (row 40; a slice whose one backlogged
       tenant walks one list supplies 8 expiries in about 29 cycles, so a
       lane that takes words faster than that sees another slice's later
       labels first), and a lone backlogged tenant
       walking a list a lap ahead again (row 21).
