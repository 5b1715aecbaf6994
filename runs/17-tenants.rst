Run 17: tenants per slice
=========================

The plan set ``TENANTS`` from the first synthesis so that the engine comes
nearest 265,000 placed cells, within 24 to 64 tenants a slice. The slice came
out far larger than the plan's 60,000 cells, mostly in logic that does not
scale with tenants (eight walk engines, bank queues with held words, the
1,024-entry free map and allocator).

==========  ===========================  ============================
Tenants     Slice, synthesized cells     Engine, placed cells (est.)
==========  ===========================  ============================
64          132,807 (run 14)             about 636,000
32          92,202 (trial synthesis)     about 443,000
24          83,863 (run 17)              406,575 (run 17, placed)
==========  ===========================  ============================

The engine estimate is four slices at the placed-to-synthesized ratio of run
17 (1.12) plus the top. Every value in the accepted range is above 265,000,
and 24 comes nearest, so ``SLICE_TENANTS`` in ``rtl/tmr_pkg.sv`` is 24 and the
engine serves tenants 0 to 95. At 24 tenants the slice also stays below the
110,000 synthesized cells that the sign-off command fits in one level.

Run 17 placed both levels: the slice at -65.8 ps (93,971 cells, core 219.9 x
199.0 um at 61.97% starting utilization) and the top at +50.1 ps (30,691
cells, die 456.4 x 456.6 um). The placed total is 4 x 93,971 + 30,691 =
406,575 cells, 53% over the plan's estimate. The cell target therefore stays
open.
