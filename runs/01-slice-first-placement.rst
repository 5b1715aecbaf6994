Run 1: first full-size placement of the slice
=============================================

The slice was synthesized at 64 tenants and placed on the planned floorplan.
It missed the 833 ps clock by about half a period, and repair could not close
it: it resized 38,000 cells (28,500 of them swapped to LVT), rebuilt 3,900
cones and stopped with the target out of reach.

Worst groups after detailed placement (SS, 25 ps uncertainty, 5% derates):

====================================================================  ========  =======
Start to end                                                          Slack ps  Levels
====================================================================  ========  =======
``u_calendar.queue_read`` to pool macro ``wd_in``                     -354      31
``u_walker.leaf_engine_2`` to ``u_walker.found_index``                -269      29
``u_walker.decide_engine`` to ``u_walker.window``                     -219      30
``u_scheduler.l1_data_q`` to ``u_scheduler.l2_data_q``                -201      21
====================================================================  ========  =======

The cause is logic depth in the RTL, 21 to 31 levels between registers, not
the flow's settings. The bank queue's head was selected, merged into the held
word and decoded into every macro input in one cycle, and the macros' 50 ps
setup leaves even less time. The fix was in the RTL: registered queue heads
and macro inputs, a leaf search split over stages, and one 32-bit comparison a
cycle in the scheduler's tree.

==========  =======  =======  =======  =======
Figure      Run 1    Run 9    Run 15   Run 17
==========  =======  =======  =======  =======
Slice WNS   -353.5   -132.5   -90.0    -65.8
Slice TNS   -716.3   -134.7   -49.5    -18.4
==========  =======  =======  =======  =======

Run 1 also showed that the slice is far larger than planned: about 98,000
synthesized cells against 60,000, which record 17 takes up. Not checked in
this run: clock tree, routing, hold repair, the fast corner.
