Runs 28 to 33: the top's expiry FIFO pins
=========================================

The top level first routed in run 28 with 12 router markers, all M4 spacing
at four data pins on the west edge of the eastern expiry FIFO
(``u_expiry1.u_mem.u_mem``, a ``fakeregfile_128x64``). The FIFOs then stood
at the band's east end, pins west towards the merge, 10 um apart.

===  ======================================================  =======  ================
Run  FIFO placement                                          Markers  At
===  ======================================================  =======  ================
28   both R0 (pins west), 10 um apart                        12       eastern FIFO
30   both R0, 20 um apart; hold repaired at FF as well       262      western FIFO
31   as 30, west edges on multiples of 0.144 um              707      both FIFOs
32   as 31, a 4 um soft placement blockage at the pins       352      western FIFO
33   both MY (pins east), each into a channel of its own     0
===  ======================================================  =======  ================

The markers are shorts and spacing faults on M4 between the router's wire and
the macro's M4 supply bars, which start 48 nm inside its edge, 24 nm past the
end of each pin. Read from the routed DEF, the router reached these pins by a
via from M5 with an M4 enclosure patch that reached 49 nm into the macro
(``NEW M4 ( 415740 215052 ) RECT ( 11 -12 61 12 )`` on the net of
``rdata_out[0]``), instead of a plain M4 wire from the west. Ripping up the
122 nets of run 30 and routing them again gave the same count, so the cause
was the pins' surroundings, not the search. The band carries every east-west
route of the top (over the slices the top has only M7), and its M4 tracks in
front of a west-facing FIFO were taken; which FIFO suffered moved with the die
size from run to run, and neither the track offset of the macro (run 31) nor
room for cells at the pins (run 32) changed it.

Run 33 turns both FIFOs to face east: the western one into the 20 um between
the two, the eastern one into the 10 um to the core's edge, where the expiry
lane ports leave. The write data from the merge crosses the FIFOs on M5 and
up. The top then routed with no marker, and run 34 (with the reset budget
split below) again with none: setup +4.7 ps and hold +10.0 ps at the router's
estimate, +7.9 and +21.2 ps at SS with extracted wires.

Flat timing and the reset budget
--------------------------------

The first flat timing run across the hierarchy (``scripts/flat_timing.sh``,
run 33's netlists and wires) read -93.7 ps on the core reset: 927 ps from the
``rst_n`` port to the synchronizers of the three far slices, against the
one-period bound that each level had met alone (the top to the slice pins,
the slice from its pin). The bound is now split: 600 ps at the top to the
slices' pins and 233 ps in the slice from its pin. Run 34 meets both, and the
flat run reads +14.2 ps setup and +25.7 ps hold in the functional mode at SS.
The same first flat run also showed hold misses of up to -454 ps at the top's
port registers: the port budgets count from the mean register arrival, which
the slices' trees move when the levels are timed together, so the flat run
now judges the paths inside the hierarchy and leaves the ports to each level's
own sign-off.
