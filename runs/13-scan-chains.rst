Runs 13 to 15: scan chains stitched by location
===============================================

From run 13 the placement stage stitches the scan flops after global
placement: three serpentine chains in each slice, three ``clk`` chains in the
top (12 to 14) and one chain of the 48 ``time_clk`` capture flops (15), so no
chain mixes clocks and none needs a lockup latch. The floorplan check traces
every chain from ``scan_in[k]`` to ``scan_out[k]`` and counts its flops.

Two kinds of new path followed.

* Chain 15 made ``scan_in[15]`` an input timed from ``clk`` into ``time_clk``
  flops (-698.9 ps in run 13). Its scan ports are now constrained on
  ``time_clk``.
* At the top, the slices' ``scan_in`` and ``scan_out`` pins were timed in the
  functional mode at 833 ps (-301 to -131 ps in run 14). The chains carry data
  only while ``scan_en`` is high, which the shift mode times at 10 ns, so the
  functional and BIST modes cut the setup paths from ``scan_in*`` and to
  ``scan_out*``; hold stays checked.

========  ==========  ==========
Level     Run 14      Run 15
========  ==========  ==========
Top WNS   -301.2 ps   +64.1 ps
========  ==========  ==========

Run 15 also picked up newer top RTL. ``signoff run --early`` on run 15's
placed databases gave SIGNOFF PARTIAL at both levels with lock, placement,
exceptions, constrained and sdc passing.
