Run 66: both levels with one stride a grant
===========================================

Run 66 laid out both levels with the scheduler change that charges every
charge of a grant at the stride that the grant was picked with (design review
row 35), first at commit ``d02cb2e`` and then, with the tenant's recent picks
dropped on a stride write (row 36), at commit ``c4d708b``. Both builds ran
``make final-tmr_top`` in a working tree with eight threads.

Clock slew at the first build
-----------------------------

The first build routed clean at both levels, but flat timing found one slice
clock tree pin over the 60 ps target at every corner:

::

    slew: func SS 68.3 u_slice0/memory_clock20488/A 95309 top 59.7 memory_clock5996/Y
      clock slew 68.3 ps at u_slice0/memory_clock20488/A over 60 ps and not listed in signoff/pending

The branch net ``clknet_6_1__f__018204_`` joined two groups of leaf buffers
44 um apart, with five memory clock buffers on it as well: 13 BUFx12f loads
over 63 um. The ECO upsized its driver to BUFx24 and stopped there:

::

    eco: round 3, clock driver clkbuf_6_1__f__018204_ (BUFx24_ASAP7_75t_R) at 67.3 ps, no larger size

The routed ECO now splits such a driver: a copy on the same input net is
placed at the centre of the far group of loads, cut at the widest gap along
the net's longer side, so every load keeps its number of buffers from the
root. Run on the first build's routed database, it split two drivers (7 of
13 and 5 of 13 loads), the router left no marker, and the worst tree pin read
57.5 ps at SS on extracted wires, with the slice's setup at +13.3 ps.

Second build
------------

The second build needed no split: one leaf driver went from BUFx12f to
BUFx16f. The router left no marker at either level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 65
     - Run 66 (``c4d708b``)
   * - slice setup after detailed placement / routed ECO (estimates)
     - +21.5 / +7.7 ps
     - -8.2 / +3.9 ps
   * - slice cells / starting utilization
     - 113,528 / 63.23%
     - 112,299 / 62.95%
   * - slice scan flops
     - 16,583
     - 16,800
   * - slice tree depth / mean latency at SS (views)
     - 11 to 13 / 420.97 ps
     - 13 to 15 / 477.67 ps
   * - top delay buffers ahead of the band's tap
     - 4
     - 5
   * - flat timing, setup at SS / hold at FF
     - +9.9 / +17.7 ps
     - +6.1 / +17.8 ps
   * - worst clock tree pin at SS (flat timing)
     - 59.4 ps
     - 58.1 ps
   * - top setup / hold, sign-off ``--only slack``
     - +16.4 / +16.2 ps
     - +18.3 / +1.9 ps

The slice's placed setup of -8.2 ps lies on the walker's take path, from
``u_walker.load_engine[1]`` through 18 cells to ``u_walker.tick[117]``. The
repair stopped where further steps cost more area than they gained; the
tree, the router and the ECO bring it back, so the miss is listed for the
placed-stage rule as ``placed_setup_tmr_slice``. The slice's starting
utilization is back within 62% plus 1 point, and its pending row is gone.

The slice's tree is two levels deeper than run 65's, one above the root clock
gate and one below it, and its mean latency at SS grew by 57 ps. The top's
band is balanced to the slices' registers, so it took a fifth delay buffer.

Top hold
--------

The top's worst hold path is ``exp1_ready`` into
``u_expiry1.spare_count[1]``, at +1.9 ps at FF in the sign-off command's
slack check, where run 65 read +16.2 ps (on another path). The ECO's hold
repair left it at 2.6 ps on the estimates, with 28 ps of setup:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold/func/FF  0.00186 ns (at least 0), exp1_ready to u_expiry1.spare_count[1]$_SDFF_PP0_/D

Two changes to the ECO were tried on a copy of the routed top and are not in
the flow:

* Setup margin 0 for the hold repair padded ``u_expiry1.ahead[1]`` (hold
  6.7 to 19.4 ps, setup 36.4 to 6.4 ps) and left ``spare_count[1]`` at
  4.0 ps.
* A delay cell at each pin left more than 6 ps under the margin: an HB1xp67
  at ``ahead[1]`` gained 12.6 ps of hold at FF and cost 29.9 ps of setup at
  SS, and a BUFx2 at ``spare_count[1]`` gained 11.7 ps and cost 29.6 ps,
  which took its setup to -0.7 ps.

On this path the setup slack at SS and the hold slack at FF add up to about
33 ps, and a cell costs about 2.5 times at SS what it gains at FF, so no cell
reaches the slice's hold margin without breaking setup. The hold margin of
the top is therefore listed as a weakness, not as a miss: sign-off passes.

Not checked in this run: the sign-off command's whole run (run 67), the
slice's sign-off slack on its own (flat timing stands in), power and IR.
