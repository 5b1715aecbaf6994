Runs 20 and 21: the BIST compare path and the spread between placements
=======================================================================

Run 20 placed the slice at -16.2 ps, the first placement within the
milestone's -42 ps, but the top at -133.3 ps on one path:

==========================================================  ========
Start to end                                                Slack ps
==========================================================  ========
``u_expiry1.u_mem.u_mem`` read data to ``u_mbist.fail_q``  -133.3
==========================================================  ========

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
