Runs 23 to 29: the slice's last placed paths, and both levels to GDS
=====================================================================

Placed setup of the slice
-------------------------

Run 22 had left the slice at -91.2 ps after detailed placement. Each run below
read the worst paths of ``build/tmr_slice/7_detail_place.setup.rpt`` (and an
end-point list from the same database) and changed what they showed.

===  =============================================================  ==========  ==========
Run  Change                                                         Repair      Placed
===  =============================================================  ==========  ==========
23   calendar: detached head through the one-hot detach grant;      -131.3      -104.4
     walker: each grant goes on from its tenant's virtual time;
     a second setup repair on the legal placement
24   scheduler: the top node's children look up each entry's        -49.7       -30.6
     stride, so the charge adder starts from a register
25   scheduler: a stride write in the top node's cycle drops that   -14.4       -1.2
     tenant's top entry instead of being forwarded into the adder
27   scan stitching removes the dead tie-off of each scan output    -134.1      -53.2
28   scheduler: the grant stage adds the top pair's strides beside  -64.0       +4.0
     its compares; the top node carries only the stride
===  =============================================================  ==========  ==========

Run 23's worst path was new: ``u_scheduler.node_data_q`` through the 24-way
stride select and the 16-bit charge adder to ``u_scheduler.top_next_q``
(about 370 ps of select and 250 ps of adder before the node's own select).
Runs 24, 25 and 28 took the select, the forwarded configuration write and
finally the adder out of that cycle. Run 27 shows the spread again: a
netlist that differed only in three buffers and a tie cell placed 57 ps worse
than run 25, on the same adder path that run 28 then removed.

Legalization had cost up to 46 ps in runs 21 and 22 (repair at -44.9 ps,
detailed placement at -91.2 ps). The detailed placement stage now repairs
setup once more on the legal placement and legalizes again; from run 23 on
the detailed placement ends better than the repair stage.

The first routed layouts
------------------------

Run 25 was the first to take the slice through the clock tree and routing:
+0.5 ps after the tree, -8.7 ps after routing (global-route estimate) and
three router markers, all M4 spacing between the lowest pin of a pool macro
and the pool macro below it, which abutted it. The pool and leaf macros now
stand a halo (1.08 um) apart, and run 26 routed with no marker.

Run 26 then went to GDS: a finish stage fills the rows, writes the final DEF
and netlist, and ``scripts/gds_merge.py`` streams the DEF with the cells'
layouts (the macros keep their LEF pins). Its first sign-off run is in
``26-slice-signoff.rst``.

Runs 28 and 29 took the top to GDS as well. Run 28 left 12 router markers at
four pins of the eastern expiry FIFO; ``30-top-fifo-pins.rst`` follows them.
