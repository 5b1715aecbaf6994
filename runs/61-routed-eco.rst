Run 61: a routed ECO stage on the top
======================================

The top's whole run of run 60 failed its electrical check on three hold
buffers. Hold repair at routing put ``HB1xp67`` cells at the driver's end of
93 um nets into the west expiry FIFO's write data, after the last electrical
repair of the stage, so nothing sized them for the load:

::

    FAIL electrical slew/func/SS: 3 pins over; worst hold9605/Y 0.4708 ns (at most 0.32),
         hold9657/Y 0.4512 ns (at most 0.32)

The same run's flat timing read 68.0 ps of clock slew at SS at a band clock
gate (``clockgate$_670/CLK``), and the top's hold was +7.3 ps at FF against the
slice's +14.8 ps.

A new stage, ``flow/eco.tcl``, runs between routing and fill on the routed
database, with the wires extracted as sign-off extracts them:

* Drivers over the slew limit less 10%, or over their load limit, are upsized
  one size a round. ``repair_design`` is not used here, because it also buffers
  nets against crosstalk: on the slice it put four buffers on the reset input
  and broke the reset's recovery by 83 ps.
* Clock buffers whose loads read over 58 ps at SS are upsized one size a round.
* Hold is padded to 19 ps on the router's estimates, only where setup keeps
  20 ps. For that repair alone the time clock gets 6 ps more hold uncertainty,
  because the time inputs' hold read 4 to 7 ps worse at sign-off than on the
  estimates.
* Unchanged cells are locked while the new and resized cells are legalized.
  The nets on their pins are unrouted and routed again incrementally.

When the stage changes nothing it passes the routed database on as it is,
which is what happens on the slice. The routed-layout check now also reads the
ECO's router report, and was seen to fail on a report with one marker.

Trials
------

Each trial ran the ECO on the routed top of run 57 (the same database as run
60), then ``signoff run --only slack,electrical`` and flat timing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup / hold at sign-off
     - Clock slew at SS, flat
   * - run 60
     - none
     - +28.6 / +7.3 ps, electrical fails
     - 68.0 ps
   * - A
     - the three buffers upsized (HB1xp67 to BUFx4 in four rounds)
     - +28.7 / +7.3 ps, electrical passes
     - 68.0 ps
   * - B
     - A, and five clock drivers over 55 ps on the estimates
     - +9.5 / +2.3 ps
     - 60.4 ps
   * - C
     - A, and the two clock drivers over 59.5 ps on extracted wires
     - +28.3 / +7.3 ps
     - 60.4 ps
   * - D
     - A, and the clock drivers over 58 ps on extracted wires
     - +28.1 / +7.3 ps
     - 59.2 ps
   * - E
     - D, and hold padded to 19 ps where setup keeps 0 ps (4,527 buffers)
     - +14.0 / +11.8 ps
     - 59.2 ps
   * - F
     - D, and hold padded to 19 ps where setup keeps 20 ps (4,552 buffers)
     - +28.9 / +11.6 ps
     - 59.2 ps
   * - G
     - D, and hold padded to 21 ps where setup keeps 10 ps (5,860 buffers)
     - +26.3 / +11.9 ps
     - 59.2 ps

The estimates overstated the clock slew by 5 to 12 ps, and unevenly, so B
upsized mid-tree buffers that did not need it. The
setup it lost came from that skew. On extracted wires, D upsizes only the band's
leaf 17 (BUFx12f to BUFx24 in two rounds) and its parent ``clkbuf_8_9__f``
(BUFx12f to BUFx16f), and costs no setup. The worst tree pin is then a top
memory clock buffer at 59.2 ps in every mode.

E shows why setup needs its own margin during the hold repair. The expiry
lanes' ready inputs feed registers whose setup and hold both bind, so padding
their hold took 14 ps of setup there. F keeps those paths at their setup and
is the flow's setting. G pads more and gains only 0.3 ps, because the worst
hold path (``exp1_ready`` to ``u_expiry1.ahead[1]``) cannot take a buffer
without losing setup below the margin.

With F, flat timing reads +19.8 ps of setup at SS and +16.2 ps of hold at FF
(was +10.4). The ECO routes clean with no marker, in under three minutes with
eight threads.

What stays open
---------------

The top's hold at sign-off is +11.6 ps against the slice's +14.8 ps, and is
set by the ready-input paths above. The whole run of both levels from a clean
checkout with this stage is run 62.
