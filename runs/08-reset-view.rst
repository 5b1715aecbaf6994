Runs 8 to 11: the reset pin in the slice's timing view
======================================================

At the top, ``rst_n`` to ``u_slice*/rst_n`` missed by up to 284 ps in run 8
and by 443 ps in run 10. The slice's timing view asked for 737 to 747 ps of
setup at its ``rst_n`` pin, which left the top about 100 ps for a 240 um
route.

Inside the slice, the 833 ps bound on ``rst_n`` also covered paths into every
register's data pin through the reset synchronizer's test-mode bypass.
Synthesis merges the bypass mux into each register's reset gate, so case
analysis on ``test_mode`` does not remove these paths from the view, and the
view writer ignores exceptions and case analysis.

The fix, at both levels:

* The bound on ``rst_n`` ends at the synchronizer's clear pins
  (``-to [all_registers -async_pins]``), and at the slices' ``rst_n`` pins at
  the top.
* Before the view is written, the view script disables the timing of every
  pin that ``rst_n`` reaches through buffers except the clear pin, which is
  what ``test_mode = 0`` does in the timer.

===================================  ===========  ===========
Figure                               Before       After
===================================  ===========  ===========
Slice view, setup at ``rst_n`` (SS)  746.7 ps     96.1 ps
Top, worst ``rst_n`` path            -284.3 ps    none failing
===================================  ===========  ===========

The before figure is from run 11 (a scratch netlist), the after figures from
runs 11 and 9.
