Run 26: the slice's first whole sign-off run, and the mutation checks
=====================================================================

``signoff run signoff/tmr_slice.toml`` ran on run 26's GDS and DEF (a build
whose RTL had moved on by one scheduler change before the run started). It
was stopped after 58 minutes, with gate simulation, power and DRC still
running, once the next build had answered what it had found. What it had
reported:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Result
     - Diagnosis and what followed
   * - structure
     - ``scan_out[0..2]`` with drivers that can fight
     - the buffer and tie cell that held each scan output low stayed on a net named after the port; stitching now removes them
   * - crossings
     - the shift-mode reset crossing matched nothing
     - shift mode is not searched; the entry is dropped
   * - equiv, rtl
     - 4 memory clock pins differ from the synthesized netlist
     - the clock tree hung them on the nearest register leaf, which could lie behind another clock gate; now only leaves of the memory's own clock net
   * - rtl
     - 32 registers differ
     - the RTL had changed after this netlist
   * - electrical
     - slew up to 737 ps (limit 320 ps) on 20 pins in every mode and corner
     - the BIST select register's net is constant by case analysis, so repair skipped it; repair now lifts the case analysis
   * - slack
     - hold at FF -15 ps (208 ends) at the pool macros' data inputs; -6 ps in bist
     - the flow repaired hold at SS only; the clock tree and routing stages now time SS and FF
   * - slack
     - setup in bist at SS -393 ps (456 ends), BIST expected value to the compare
     - the wrappers register the BIST port and compare beside the macro (runs 34 to 36)
   * - the others
     - pass: lock, size, design, bench, lvs, placement, grid, macros, routing, parasitics, corners, coverage
     - 

Coverage passed its 90% of lines and branches from the bench alone.

The mutation checks (run of 23:31, RTL of commit 3906191)
----------------------------------------------------------

``signoff run ... --only lock,design,bench,mutants`` at both levels, once
every bench run passed:

=========  =============================  =============================
Level      All modules (bar 85%)          Control logic (bar 70%)
=========  =============================  =============================
tmr_slice  18 of 30 caught, 60%           13 of 20 caught, 65%
tmr_top    22 of 30 caught, 73%           passes
=========  =============================  =============================

Survivors of the slice's draw, as the command names them:

- ``tmr_sched_node.sv:89`` bit 15 of a lower node's entry stuck at 1, and
  ``tmr_scheduler.sv:518`` a node data bit stuck at 0: the order among a
  slice's tenants changes, within the 0.05 that the fairness runs allow.
- ``tmr_scheduler.sv:821`` a recent slot never live, ``:506`` a node's
  "more" flag lost, ``:627`` a recent time's sign bit: grant rate and order.
- ``tmr_slice_ctrl.sv:187`` bit 0 of an expiry's due field stuck at 0: the
  bench checks the due bits only against a window of ticks, which the short
  tick lengths of most runs make wider than one tick.
- ``tmr_reset_sync.sv:14`` the first synchronizer stage without reset: the
  release comes a cycle early, which no run measures.
- ``tmr_calendar.sv:441`` a bit of the armed count inverted in the
  "armed" test, and ``tmr_walker.sv:832`` the window count's step: a tenant
  taken as armed or a window step off, which the runs do not expose.
- ``tmr_walker.sv:941`` the new hand-over of a waiting grant's virtual time
  lost, ``:1017`` and ``:1022`` the walker's hints, ``:792`` a leaf clear,
  ``:1447`` the busy flag: order within tolerance, speed or sleep only.
- ``tmr_sram_2p_128x64.sv:38`` a BIST read enable at addresses past the
  leaf's 128 words: the bench's faulty model is a 256x64 macro only.
- ``tmr_scheduler.sv:153``, ``:254``, ``:383``: the extra-charge register,
  one tenant's stride write, and a resume flag.

Survivors of the top's draw include ``tmr_tap.sv:173`` (``tdo`` held at 1
outside the shift states, which the bench does not read), a slice's clock
gate enable stuck at 1 (power only), a quota bit of a tenant that no run
configures above 12, and ``tmr_merge.sv:230`` (one step of the virtual-time
compare). Each needs a better test; both checks stay open in
``signoff/pending``.
