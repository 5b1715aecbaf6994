Run 63: the walker change with a window widened at each list end
================================================================

The walker change of runs 58 and 59 (a two-stage find-first, four detach
slots in each bucket-head bank, two detach ports) met the specification's
6-cycle target for the next bucket's head by the walker's own count, but took
up to 23 cycles when counted across the end of a grant (design review, row
26). An engine loads its window from the tenant's pending count when it takes
a grant, and the window stays fixed while the grant runs. With a one-count
tick the walker's tick moves every few cycles, so a bucket that falls due
during the walk lies past the window. The engine searched the rest of its
window, found nothing, wrote back its tables and found the bucket only in its
next grant.

This run starts again from that change and widens the window at every list
end to the walker's tick of that cycle.

Proposed specification text
---------------------------

The following text is proposed for the section Timing wheel of the
specification, after the five rules of the earlier change. It was written
before the RTL change.

    An engine loads its window when it takes a grant and widens it at each
    list end. The widened window runs from the engine's next position to the
    walker's tick (``walk_tick``) of the list end's cycle, so every bucket that
    is due when a list ends lies in the window of the grant that ended it. The
    walker computes the widening from the low nine bits of the tick and the
    position. A lead of 256 ticks or more is not taken, and the window then
    stays as it was, which only shortens the grant.

    A grant whose window holds only the bucket being walked goes on past it
    when the walker's tick lies past that bucket. It still ends after
    ``GRANT_ENTRIES`` entries.

    The engine keeps its own copy of the tenant's summary bits, read when it
    loads its tables. Every leaf bit set for the tenant while the grant runs
    also sets the copy's bit for its word, because the buckets that a widened
    window takes in may have been filed after the load.

    A prefetch searches only up to the window that the engine had when the
    prefetch was picked. When a list end widens the window, the prefetch's
    hit is still the next bucket, and a prefetch that found nothing is taken
    for the buckets up to its own limit only. The engine then searches the
    widened part from the end of the prefetch's range, or, when the prefetch
    was still in flight, from its new position once the prefetch's result has
    arrived.

    Widening never takes in a bucket past the walker's tick, so rule 1 (window
    advance) covers the buckets that it adds exactly as it covers those of a
    loaded window.
