Run 68: one due timer per tenant, resets at the ports and the TAP, BIST order
============================================================================

Run 68 laid out both levels with five RTL changes and signed them off with
``make signoff`` in a fresh clone of commit ``7f7ebeb``, with an empty build
folder and an empty HOME, from 03:42.

* The scheduler's pick tree settles ties between equal virtual times against
  a busy tenant (grant register or an engine) and otherwise by a bit of a
  pass counter for each tree level. The resume port issues one resume a
  cycle and gives one cycle in 16 to the floor sweep. While no tenant of a
  slice has due work, its slice time is raised to ``vt_system`` (design
  review rows 22 and 38).
* The six lane handshakes fall with ``rst_n`` through two lane reset
  synchronizers, the TAP's controller, instruction and BIST controls clear
  on ``trst_n`` without a ``tck`` edge, and each BIST done bit rises two
  cycles after its fail bit.
* The expiry FIFO forms its read-ahead counts for both outcomes of the lane
  handshake from registers, and ``exp_ready`` only selects.

One due timer per tenant
------------------------

The slice bench's new ``+test=burst`` gives each of the 24 tenants one timer,
all due at one tick, six times over, and counts the rate from each burst's
first expiry to its last. On the RTL before, a trace of the scheduler showed
the tenants coming back from their resume one every three cycles, and every
pick from the tree followed two cycles later by a grant of the same tenant
from recent slot 1:

::

    T 689 elig ffffff ready 00000003
    T 690 PICK t0 from 00000001 vt 458745
    T 692 PICK t0 from 00001000 vt 524280
    T 693 PICK t1 from 00000001 vt 458745
    T 695 PICK t1 from 00001000 vt 524280

Every resumed tenant held the slice time, and with ties to the lower slot
every pass in flight carried the same two tenants to the top, so the tree
gave two grants in about seven cycles and the grant stage filled the gaps
with recent picks, which found nothing and were refunded.

.. list-table::
   :header-rows: 1

   * - Change, slice bench ``+test=burst``
     - Expiries a cycle, six bursts
     - Grants a burst
   * - RTL before
     - 0.277 to 0.295
     - 55 to 57
   * - resume port one a cycle, sweep one cycle in 4
     - 0.299 to 0.315
     - 52 to 54
   * - and ties by the pass counter
     - 0.460 to 0.575
     - 33 to 41
   * - and the sweep one cycle in 16
     - 0.479 to 0.657
     - 31 to 43
   * - and ties against busy tenants (run 68)
     - 0.548 to 0.676
     - 29 to 37

With 64 tenants a slice (the package's count changed for the run only) the
same test gave 0.568 to 0.618. The top bench's capacity run now holds one due
timer per tenant at a time (bursts, and one timer for every tenant at each of
12 ticks with NIC time running) and gives 0.553, 0.570, 0.570 and 0.597 for
slices 0 to 3, against 0.299 to 0.305 on the RTL before.

Top port paths
--------------

The first top layout over the new slice missed hold at FF by 1.9 ps, from
``exp1_ready`` to ``u_expiry1.spare_count[1]``, with 17 ps of setup at SS on
the same endpoint, and the ECO's hold repair gave it up:

::

    [INFO RSZ-9488] 1 endpoints that miss hold take setup slack, which setup repair has to win back.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The counts behind the lane's ready were an adder fed by ``exp_ready``. They
are now formed for both outcomes from registers, and the next build padded
the endpoint, but the hold repair's buffers on ``exp0_ready``'s net also
stood ahead of the expiry word's enables, and setup fell to -4.9 ps after the
ECO (-4.0 ps with the hold repair's setup margin at 20 ps). A setup repair to
8 ps now follows the hold repair in the top's ECO; it removed 97 buffers and
resized others with hold kept, and the nets of removed buffers are rerouted
with the rest.

.. list-table::
   :header-rows: 1

   * - Top, router's estimates after the ECO
     - Setup
     - Hold
   * - first build
     - +18.4 ps
     - -7.5 ps
   * - counts selected by ``exp_ready``
     - -4.9 ps
     - +20.4 ps
   * - and the setup repair after the hold repair
     - +13.2 ps
     - +19.9 ps
   * - run 68 (reset constraints of the lane handshakes added)
     - +16.0 ps
     - +20.5 ps

The lane handshakes now depend on ``rst_n`` through the lane synchronizers'
clear, and the early sign-off timed that path against ``clk`` with its hold
cut. It now has a ``set_max_delay`` of one core period to the six ports, of
which their output delay takes 330 ps. A first bound of the period less the
budget counted the output delay twice (173 ps of path, -281 ps after
placement) and gave 6 ns in shift mode against the 833 ps limit.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 67
     - Run 68
   * - slice setup after detailed placement / routed ECO (estimates)
     - -8.2 / +3.9 ps
     - -18.5 / +4.5 ps
   * - slice cells / starting utilization
     - 112,299 / 62.95%
     - 117,831 / 63.96%
   * - slice mean latency at SS (views)
     - 477.67 ps
     - 427.87 ps
   * - top delay buffers ahead of the band's tap, gap
     - 5, -15.9 ps
     - 5, -15.7 ps
   * - top cells
     - 41,393
     - 40,327

The slice's placed miss lies on the scheduler's top node, from
``u_scheduler.node_data_q[76]`` through 17 cells to
``u_scheduler.top_near_q[9]``, and the slice's starting utilization is 1.96
points over 62% at the frozen outline; both are listed in
``signoff/pending``.

Slice sign-off
--------------

::

    SIGNOFF FAIL tmr_slice (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  mutants      1 of 2 items passed, 9252 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (5 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 67
     - Run 68
   * - setup / hold slack, worst mode and corner
     - +10.9 / +15.8 ps
     - +11.8 / +16.9 ps
   * - clock slew at TT / port-register skew at SS
     - 27.0 / 30.4 ps
     - 27.8 / 19.2 ps
   * - mean clock latency at SS
     - 461.2 ps
     - 413.0 ps
   * - static IR drop (limit 0.5%)
     - 0.34%
     - 0.39%
   * - full-load power at TT
     - 88.4 mW
     - 88.5 mW
   * - line / branch coverage
     - 99.9 / 99.9%
     - 99.9 / 99.9%
   * - mutants, all / control
     - 86.7 / 80%
     - 76.7 / 75%

The draw of 30 mutants follows the RTL, and this one holds seven survivors
(``signoff/pending`` names them). Two tests were written for survivors at the
top and kept as coverage, though neither catches its mutant: the labels run
now takes the heavy tenant in slice 0 and then in slice 1, and the time run
ends with delay-1 inserts offered at 125 tick boundaries. A mutant that
charges a turn's first expiry twice moves only the scheduler's times, since
a grant that follows on the same engine labels from the engine, and the
insert epoch race left no timer behind in 1,700 inserts. The same bench
catches 23 of 30 at the top (commit ``2620986``).

The own checks all pass: flat timing +9.8 ps setup at SS and +17.4 ps hold at
FF in every mode, the worst clock tree pin 59.5 ps at SS (a slice leaf
buffer), scan shift through every chain, no control output unknown after
reset, both levels EQUIVALENT, SLVT 0%, the next head read at 11 cycles
(listed) and a picked tenant back in 2, label steps and stride writes as
before.

Top sign-off
------------

The top's whole run started at 07:00 after the slice's. When this record was
written (08:40) it had passed 23 checks, among them slack, electrical, clocks,
sdc, constrained, IR, power, LVS and gate-level simulation, and failed two;
its DRC, coverage and levels checks were still running, and a run of DRC
alone, started at 06:58, had not ended either. Its report is not kept, so the
top's rows of ``runs/signoff.csv`` are not renewed.

::

    FAIL  crossings    8 of 9 items passed, 1198 s
            fail reset/rst_n: trst_n to u_tap.bist_en: stage 1 of 2 (u_tap.bist_en) must feed one flip-flop of its own clock and nothing else
    FAIL  mutants      1 of 2 items passed, 5878 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The raw ``trst_n`` now reaches the TAP's state, instruction, BIST control and
``tdo`` flops through its synchronizer's clear, and the reset scheme allows the
raw reset to reach synchronizer chains alone. Commit ``b80a014`` lists that
clear as a crossing of its own, with its reason, ahead of the reset entry,
which keeps checking the synchronizer; a run of the crossings check alone on
run 68's netlist then passes, with the new entry listed as not verified.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Run 67
     - Run 68
   * - setup slack, worst mode and corner (read from the timing tables)
     - +18.3 ps
     - +20.1 ps (``ack1_ready`` to ``u_ack.count[6]``, SS)
   * - hold slack at FF
     - +1.9 ps
     - +16.5 ps (scan input of ``u_time.time_last_plus[3]``)
   * - static IR drop, VDD / VSS (limit 1.9%)
     - 1.29 / 1.34%
     - 1.29 / 1.34%

Not run or not read for run 68: the top's DRC and coverage (running), the
top's IR with the slices' current spread, the power ratios (the top's idle and
partial power runs ended, but the ratios need the top's whole report), and
``make handoff-check``.
