Runs 39 and 40: memory clock leaves, scan enable, top BIST paths and grid
=========================================================================

Runs 39 (slice) and 40 (top) answer the sign-off misses of runs 37 and 38
that came from the flow. The RTL is the frozen one. The sign-off command ran
``--only slack,electrical,clocks`` on both levels and ``ir`` on the top,
on the GDS of these runs.

Causes
------

Clock slew (119 ps at the slice, 145 ps at the top, limit 60 ps at TT).
The clock tree stage hangs each memory's clock pin on the nearest register
leaf after the tree is built. A memory clock pin is 25 fF, fifty times a
flop's, and one leaf of the slice drove three of them (80 fF on a BUFx8):

::

    Net clknet_leaf_263__017128_
     Pin capacitance: 80.650-82.626
     u_calendar.g_head[0].u_head.u_mem/clk input (fakeram_256x128) 25.000
     u_calendar.g_leaf[0].u_leaf.u_mem/rclk input (fakeregfile_128x64) 25.000
     u_calendar.g_leaf[0].u_leaf.u_mem/wclk input (fakeregfile_128x64) 25.000

Each memory clock pin now gets a BUFx8 of its own beside the pin, fed from
the net above that leaf, so the memory is clocked about when the leaf's
registers are and the leaf keeps its flops alone. The top's port-register
skew at ``u_expiry1`` (77 ps) had the same cause.

Scan-enable slew (402 ps at SS on 26 SE pins). Repair after the clock tree
and routing skipped the nets of ports under case analysis. Every repair now
lifts the case analysis on ``scan_en`` and ``test_mode`` and sets it again.

Top BIST paths (-8.1 ps setup, -6.65 ps hold). The top repairs them at
routing now, with no margin, after the functional repair. Union timing of
both modes read -560 ps at the tenant table's data inputs before repair,
which sizing alone brought to +1.0 ps; 87 hold buffers went in, and the
router left no marker.

Reset ports. Timing repair took away ``trst_n``'s port buffer after the
repair stage. A last pass before detailed routing buffers any input port
that drives logic straight.

Top IR drop (5.48% VDD, 4.88% VSS against 1.6%). The M8 and M9 meshes had
one strap pair every 50 um and the bumps one feed point each. The meshes now
carry a pair every 10 um, and each bump four feed points along the M9 strap
under its 16 um pad.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Runs 37 / 38
     - Runs 39 / 40
   * - slice setup at SS (sign-off)
     - -0.95 ps
     - passes
   * - slice scan-enable slew at SS
     - 402 ps at 26 pins
     - passes
   * - slice clock slew at TT
     - 119 ps at 83 pins
     - 29 ps worst, measured by a short script in the router on the final
       SPEF; the command's clocks check had not ended when this was written
   * - top setup / hold, every mode (sign-off)
     - -8.1 / -6.65 ps
     - +0.63 / +6.6 ps
   * - top clock slew at TT / port skew at SS
     - 145 ps / 77 ps
     - 25.5 ps / 21.8 ps
   * - top static IR drop VDD / VSS
     - 5.48% / 4.88%
     - 1.42% / 1.04% (limit 1.6%)
   * - flat timing func SS setup / FF hold
     - +0.9 / +10.1 ps
     - +6.0 / +9.7 ps; every mode and corner positive

The top's setup slack of +0.63 ps (``exp0_ready`` into ``u_expiry0``) is
thin: the port budget leaves that path no margin, and any layout change there
must be checked again.
