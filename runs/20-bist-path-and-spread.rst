Runs 20 to 22: the BIST compare path and the spread between placements
======================================================================

Run 20 placed the slice at -16.2 ps, the first placement within the
placement stage's target of -42 ps, but the top at -133.3 ps on one path:

============================================================  ========
Start to end                                                  Slack ps
============================================================  ========
``u_expiry1.u_mem.u_mem`` read data to ``u_mbist.fail_q``     -133.3
============================================================  ========

The path runs from the expiry FIFO's macro at the band's east end through the
64-bit compare in its wrapper and across the band to the BIST engine, with
about 340 ps of buffered wire. BIST runs at core speed, so the path is real in
the BIST mode and cannot be cut. Each memory wrapper now registers its compare
beside the macro, and the engine takes the results one cycle later and ends
one cycle later. Run 21 shows no such path at the top (+54.2 ps).

Run 21 placed the slice at -61.5 ps with the same scheduler and walker logic
as run 20. Its worst paths run from ``u_scheduler.node_data_q`` to
``u_scheduler.recent_vt_q`` through the top entry's stride lookup and charge
adder, which run 20 had met. The 45 ps between the two placements of nearly
the same netlist is the spread that the margin has to cover.

=========  ===========  ===========
Level      Run 20       Run 21
=========  ===========  ===========
tmr_slice  -16.2 ps     -61.5 ps
tmr_top    -133.3 ps    +54.2 ps
=========  ===========  ===========

Run 22 moved the top pair's charge a cycle ahead in the scheduler, which took
the scheduler's recent-pick path from -22.9 to +12.6 ps at a 773 ps trial
clock in synthesis. The slice then placed at -91.2 ps, on a path that no
earlier run had shown: ``u_calendar.queue_count`` to ``u_calendar.detach_head``
(the bank queue's head hit into the detach result). With every change of the
netlist a different group of paths near -50 ps comes to the top, so the slice
has about 50 ps of spread between placements and no margin for it.

=========  ===========  ===========  ===========
Level      Run 20       Run 21       Run 22
=========  ===========  ===========  ===========
tmr_slice  -16.2 ps     -61.5 ps     -91.2 ps
tmr_top    -133.3 ps    +54.2 ps     +67.1 ps
=========  ===========  ===========  ===========

Not done: the calendar's detach path was not changed, and the spread was not
measured over several seeds.
