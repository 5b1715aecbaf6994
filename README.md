# oncilla-tmr

oncilla-tmr is the tenant-fair timer expiry engine of a cloud SmartNIC. It holds
up to 4,096 timers for the NIC's tenants on per-tenant timing wheels, takes
inserts, cancels and configuration on two 96-bit command lanes, and returns due
timers on two 64-bit expiry lanes in weighted-fair order. It is built in ASAP7
for a 1.2 GHz core clock as four hardened slices (`tmr_slice`, 14 SRAM macros
each) under a top level (`tmr_top`, 3 SRAM macros).

![Top-level layout](runs/layout/tmr_top.png)

## Status

Run 69 rebuilt both levels from a clean clone of commit `7f44f2f`, with an
empty build folder and an empty HOME (`runs/69-busy-rule.rst`). Its RTL adds
the scheduler's busy rule to run 68's: a tenant whose turn is in the grant
register or on an engine is not granted again until the turn ends or shows
more work than it can take. This mends two faults of run 68's RTL (design
review rows 42 and 43): with one due timer per tenant and unequal weights a
slice drained 0.29 to 0.53 expiries a cycle, and in a burst of equal-weight
timers a tenant took several turns at once and ran 24 expiries ahead of the
tenants of its slice. Run 69's RTL drains 0.654 to 0.676 a cycle in every
slice at equal, ramped and random weights, and the burst keeps every tenant
within 8 expiries of its slice and leaves at 2.000 a cycle. Run 68's five
mends (one due timer per tenant, idle-slice credit, lane handshakes in
`rst_n`, the TAP reset, BIST status order) are kept.

Run 69's layouts route with no router marker and meet setup and hold on the
router's estimates (slice +7.1 / +20.0 ps, top +2.4 / +18.0 ps after the
routed ECO). The sign-off command's whole runs judged them one level at a
time (`runs/69-busy-rule.rst`, Sign-off). The slice's run, at commit
`c0f508a`, passed 22 checks, slack among them at +14.6 ps setup (SS) and
+12.4 ps hold (FF), with mutants open and its four timing-audit checks
(clocks, sdc, constrained, exceptions) failed on a time-out of the func
audit at SS (those four again in a run of their own, with the time-outs
five times the default, had not ended at this commit). The top's run, at
commit `fd4a652`, passed 26 checks, bench, gatesim, coverage, DRC, LVS,
power, IR, clocks and slack among them (+4.7 ps setup at SS, +15.2 ps hold
at FF), with mutants open and levels failed because the slice's report says
FAIL. Idle and partial load take 4.3% and 27.2% of the full-load cell power,
and the top's IR with the slices' current spread is 0.788%. The project's own
checks pass on run 69's layouts.

The engine is therefore not signed off. No release is named for this RTL;
release 1.2 (below) is the last release, and it has the faults that runs 68
and 69 mend.


## Targets and results

Figures of the bench rows come from run 69's RTL, and the layout and
sign-off rows from run 69's layouts (commit `7f44f2f`'s RTL) unless a row
says otherwise. Layout figures are taken after detailed routing at the slow corner (SS,
0.63 V, 100 C) with 5% derates and extracted wires unless a row says
otherwise.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Inserts accepted per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| Expiries delivered per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| One slice, one due timer per tenant | at least 0.5 a cycle | slices 0 to 3: 0.654, 0.660, 0.659, 0.659 (from each burst's first expiry to its last) | bench `+test=capacity` |
| One slice, one due timer per tenant, unequal weights | at least 0.5 a cycle | 0.654 to 0.670 at weights 1 + 10 i, 0.663 to 0.676 at random weights from 1 to 255 | bench `+test=capacity` |
| Burst of 3,600 equal-weight timers, about 37 a tenant | tenants of a slice within two turns (16 expiries) of one another; two expiries a cycle | 8 expiries at most; 2.000 a cycle over expiries 300 to 3,300 | bench `+test=fairness` |
| Weighted shares in a slice (8, 1, 1, 1, 1) | 8/12 and 1/12 each | 0.644 and 0.089 | bench `+test=fairness` |
| Weighted shares across slices (8:1) | 0.889 / 0.111 within 0.05 | 0.887 / 0.113 | bench `+test=fairness` |
| A tenant of an idle slice, share of the next 600 expiries against a backlogged tenant of another slice | about half (40% to 60%) | 301 and 299 of 600 | bench `+test=fairness` |
| Lane handshakes while `rst_n` is asserted | low, so no transfer completes | low at every edge during 31 mid-traffic resets; the path from `rst_n` bounded to 503 ps | bench `+test=resets`, `signoff` sdc |
| Power-up with `tck` idle or starting after `rst_n` | TAP and BIST select cleared without a `tck` edge | lanes ready, registers at reset values, every timer once | bench `+test=resets` |
| BIST done and fail bits at the TAP | done never seen before its final fail | each done bit two cycles after its fail bit | assertion in `rtl/tmr_top.sv`, bench `+test=bist_isolated` |
| Setup slack, sign-off, every mode and corner | at least 0 ps | slice +14.6 ps, top +4.7 ps (SS, run 69) | `signoff` slack |
| Hold slack, sign-off, every mode and corner | at least 0 ps | slice +12.4 ps, top +15.2 ps (FF, run 69) | `signoff` slack |
| Output slew and load, every mode and corner | Liberty limits | pass at both levels (run 69) | `signoff` electrical |
| Clock slew at clock pins (TT) | at most 60 ps | top 24.9 ps (run 69); the slice's not judged in run 69 (its clocks check timed out; run 68: 27.8 ps) | `signoff` clocks |
| Clock slew at every clock tree pin (SS) | at most 60 ps | 59.6 ps (a slice memory clock buffer), every mode (run 69) | `scripts/flat_timing.sh` |
| Port-register skew (SS) | at most 41.65 ps | top 17.3 ps (run 69); the slice's not judged in run 69 (run 68: 19.2 ps) | `signoff` clocks |
| Static IR drop at full-load power | slice at most 0.5%, top at most 1.9% | slice 0.344%; top 1.35% with the slices' current as the sign-off analysis draws it, 0.788% VDD / 0.709% VSS with it spread along the slices' straps (run 69) | `signoff` ir, `scripts/ir_spread.sh` |
| DRC (kit deck, sampled windows), LVS | no class beyond a stock block's | pass at both levels, 0 violations in 97 slice and 442 top windows (run 69) | `signoff` drc, lvs |
| Full-load power (TT, with memories) | measured | slice 89.25 mW; top 390.65 mW with the four slices (run 69) | `signoff` power |
| Idle / partial standard-cell power | at most 15% / 35% of full load | 4.3% / 27.2% of 159.4 mW (run 69) | `scripts/power_ratios.py` |
| Flat timing across the levels, every mode | at least 0 ps | setup +14.6 ps at SS, hold +14.6 ps at FF (run 69) | `scripts/flat_timing.sh` |
| Router DRC markers | none | 0 at both levels, after the ECO too | flow |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only; run 69) | `scripts/vt_share.py` |
| Slice starting utilization | 62% | 65.54% at the frozen outline (run 69, listed) | `scripts/check_floorplan.tcl` |
| Die area at the frozen outline | slice at most 46,268 um2, top at most 215,242 um2 | 46,268 and 215,242 um2 (225.774 x 204.930 and 463.752 x 464.130 um) | floorplan |
| Channels between slices | at most 12 um | 9.996 um | floorplan check |
| Placed cells, engine | about 265,000 (estimate; `doc/specification.rst`, Cell budget) | 540,928 (4 x 125,161 + 40,284, run 69) | final netlists |
| A picked tenant competes again | within 6 cycles | 2 cycles (run 69's RTL) | `scripts/six_cycle.sh` |
| Next bucket's head read, counted inside the walker from the decision on a bucket's last entry (not seen on the expiry lanes) | within 6 cycles | 20 cycles raw in the capacity run, 7 in the workload (run 69's RTL, open) | `scripts/six_cycle.sh` |
| A turn's first label after the tenant's last | at least one stride up (labels never step back) | one stride up at least in every run, with 77% of expiry credits held | `scripts/label_holds.sh` |
| Scheduler's time after a stride write under queued grants | one stride above the last label | one grant stride above in all 4 rounds; none of 88 grants picked after a stride write keeps the old stride | `scripts/stride_refunds.sh`, `scripts/stride_regrant.sh` |
| Every scan chain shifts | every chain of both levels | all shift (run 69): slice 5,646, 5,646, 5,645 flops; top 3,459, 3,459, 3,459 and 48 | `scripts/scan_shift.sh` |
| No control output unknown after reset | none | none (run 69) | `scripts/four_state.sh` |
| Final netlists equal to the RTL | proved | both levels EQUIVALENT (run 69) | `tools/equivalence.sh` |
| Mutants caught, all modules / control | 85% / 70% | slice 70% / 75%, top 73.3% / 70% (run 69's RTL; all modules listed, open) | `signoff` mutants, with the slice's own bench `tb/tmr_slice_tb.sv` |
| Line and branch coverage | 90% | slice 99.76% / 99.73%, top 99.73% / 98.43% (run 69) | `signoff` coverage |
| Gate-level simulation, BIST clean and fault runs | every run passes | pass at both levels, 24 of 24 each (run 69) | `signoff` gatesim |
| No SRAM enable in idle outside BIST | none | none | bench `+test=idle` |
| Hand-off views read back, top's port paths at SS | no negative slack | not run on run 69's layouts (last passed on run 67's) | `make handoff-check` |

## Release 1.2

Release 1.2 is commit `a470204`, the commit of run 67, with both levels at
SIGNOFF PASS (`runs/67-release-signoff.rst`). It contains the five faults
that run 68's RTL mends (see Status): one due timer per tenant drained at
about 0.30 a cycle, a tenant of an idle slice came back with credit for its
idle time, the lane handshakes stayed high at the first edge of `rst_n`,
`trst_n` acted only on a `tck` edge, and a BIST capture could show done
before fail. It also has the two faults that run 69's RTL mends (see
Status). No release has been named since.

## Open

- Run 69's slice sign-off did not judge clocks, sdc, constrained and
  exceptions: the timing audit of the func mode at SS ran past the 60
  minutes that the command allows by default, beside other runs. The
  configurations now give every tool five times the default; a run of those
  four checks alone had finished the func audit (70 minutes) but not the
  shift audit at this commit. The top's levels check fails while the slice's
  whole run says FAIL, so a new whole run of the slice, then of the top, is
  needed. `make handoff-check` was not run on run 69's layouts.
- Mutation bar over all modules at both levels (run 69's RTL): slice 70%
  (21 of 30, 5 others proved equivalent), top 73.3% (22 of 30), against
  85%; the control-logic bar passes at both (slice 15 of 20, top 14 of 20,
  the top's with the `time` run's floor phase). One survivor at each level
  and a second at the top change nothing that the ports show (a clock gate
  held open or its test enable held on, and an address bit of a head memory
  inverted for its functional and BIST accesses alike). Most of the others
  are in the pick tree, the scheduler's grant register and refunds, and the
  walker's drain hint, busy flags and refunds. With 8 engines a tenant's
  place in the scheduler's order decides little unless more than 8 tenants
  compete, which the floor phase showed (a first form with two tenants
  could not tell the mutant from the design); directed tests with more
  tenants than engines are not written (`signoff/pending`).
- The next bucket's head is read up to 20 cycles (run 69; 11 in run 68) after the previous bucket's
  last entry, against 6. Three walker changes were tried and stay out
  (`runs/63-walker-window.rst`, design review rows 29 to 33).
- A backlogged tenant's labels do not follow a raise of its virtual time to
  the floor while its grants follow one another on an engine, so after
  about 2^30 of drift between slices the merge's compare can reverse
  (design review row 39, found by review; the RTL of release 1.2 has it
  too). No bench run reaches that drift.
- `+test=fairness +then=labels` fails its merge-order checks on 8 of the 13
  seeds tried (11, 33 and 35 to 40; 4 of 13 on run 68's RTL); the listed
  seed 9 passes. A trace shows a slice whose one backlogged tenant walks one
  list at 8 expiries in 29 cycles while the expiry FIFO takes words faster,
  so the merge takes another slice's later label (design review row 40).
- A tenant's follow-up grant is picked on its time less the charges of the
  turn still in flight, so a tenant with a long list can run about half a
  turn further ahead than its time shows (design review, review of the busy
  rule; 8 expiries at most in the burst test).
- The slice's starting utilization is 65.54% against 62% within 1 point at
  the frozen outline (listed; 66.8% placed, 69.5% routed).
- The bench's time, capacity, range, walk and fairness runs use a tick length
  of 1, below the documented range of 2 to 4095.
- Size: the engine places to 540,928 cells against the requirements'
  estimate of 265,000, at 24 tenants a slice, the lowest accepted value
  (`doc/specification.rst`, Cell budget).
- Weaknesses listed in `doc/design_review.rst`.

## Closed

- Specification, interface description, integration notes and design review
  table (`doc/`), with the findings of every review built into the design or
  listed, and a test plan of the resets.
- Full-size RTL of both levels: four slices of 24 tenants each with all 59
  macros; every bench run passes, with both rate goals met, the resets tested
  alone, together, at their minimum lengths, from a random start and in each
  cycle of the time and BIST select crossings.
- A tenant's labels never step back: the walker keeps each tenant's last time
  and starts a grant taken after the tenant's engines went idle from it
  (design review row 28, `runs/64-label-table.rst`). Before, such a turn
  started up to 13 strides below the last label.
- Layout of both levels to GDS at the frozen outlines: designed floorplans,
  a power grid fed from bumps, sized for the slices' current, scan chains
  stitched by location, clock trees within 60 um spans, the top's trunk and
  H to the slices with the band balanced to the slices' insertion delay,
  routing with no router marker, a routed ECO stage, fill, and the GDS merged
  with the slice inside the top.
- The routed ECO stage (`flow/eco.tcl`, `runs/61-routed-eco.rst`) upsizes
  drivers over the slew limit, upsizes clock drivers whose loads read over
  58 ps at SS, splits a clock driver that stays over at its largest size
  (`runs/66-stride-layouts.rst`), pads hold where setup keeps its margin,
  and at the top repairs setup after that with hold kept
  (`runs/68-one-due-timer.rst`).
- A stride write applies to every grant picked after it, and every charge
  of a grant uses the grant's own stride (design review rows 35 and 36).
- One due timer per tenant drains at over 0.5 a cycle in every slice: the
  pick tree settles ties by a pass counter and against busy tenants, and
  the resume port issues a resume every cycle (design review row 38).
- A tenant of a slice that served nothing comes back at the merge's virtual
  time (design review row 22).
- A busy tenant is not granted again: one due timer per tenant drains at
  over 0.5 a cycle at any weights, and a burst of equal-weight timers keeps
  the tenants of a slice within two turns of one another and drains at two
  expiries a cycle (design review rows 42 and 43).
- The lane handshakes fall with `rst_n`, `trst_n` clears the test access port
  and the BIST select without a `tck` edge, and a BIST done bit follows its
  fail bit by two cycles, each with a bench check that failed on the RTL
  before.
- A tenant raised to the floor while idle comes back at the slice time, not
  at the floor: the `time` run's floor phase checks it in every slice with 13
  tenants competing for the 8 engines, and fails on the resume rule's raise
  taken from the tenant's time.
- Hand-off views (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, final
  netlists, SPEF per corner and stand-alone constraints per mode of both
  levels, read back in a fresh timing session with no negative port path at
  SS (`make handoff-check`, last run on run 67's layouts).
- Own checks, each seen to fail once on a bad input: scan shift, four-state
  after reset, flat timing in every mode and corner with the clock slew at
  every tree pin, SLVT share, the 6-cycle targets, the label step under held
  credits, the scheduler's time after stride writes, idle and partial power,
  the top's IR with the slices' current spread, and the routed-layout check
  (with the ECO's router report).
- CI takes both levels through detailed routing to GDS, checks the routed
  layouts and proves both final netlists equal to the RTL.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL; runs the sign-off command's lock, design, bench and mutant
checks at both levels beside the flow; takes both levels through detailed
routing and the routed ECO to GDS at full size; runs the command's early
checks on the placed databases; holds the placed layouts to the floorplan and
scan targets and the routed ones to the routing rules (constraints, macros,
supplies, wires, router markers, slack); and proves both final netlists equal
to the RTL. Other targets:

| Target | Result |
|---|---|
| `make final-tmr_slice`, `make final-tmr_top` | a level's routed database, DEF, netlist, wires and GDS |
| `make signoff` | both levels to GDS, the slice's whole run beside the own checks, then the top's, the idle and partial power runs, the top's IR with the slices' current spread, and the power ratios |
| `make own-checks` | scan shift, four-state, flat timing, SLVT share, equivalence, 6-cycle, label-step and stride-write checks |
| `make handoff` | GDS, LEF, Liberty, netlist, extracted wires and stand-alone constraints of both levels in `build/handoff` |
| `make handoff-check` | the hand-off views read back in a fresh timing session, with the top's port paths at SS |
| `make pictures` | the layout pictures in `runs/layout` |
| `make bumps` | the top's bump feed points for sign-off, from its power grid |
| `make ir-spread` | the top's static IR drop with the slices' current spread along their straps (after the top's sign-off run) |
| `make label-holds` | the label step of a tenant's turn with expiry credits held back at random |
| `make stride-refunds` | the scheduler's time one grant stride above the last label after stride writes under queued grants (closed, design review row 35) |
| `make stride-regrant` | the new stride on every grant picked after a stride write, also from the scheduler's recent picks (closed, design review row 36) |

`build/` holds every result and may be a link to a cache folder; a stage is
redone when the content of its inputs changes.

The project needs these tools on the machine: the sign-off command `signoff`
(configured in `signoff/`), Verilator, OpenROAD, Yosys and KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names, with their versions and the steps they run.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: units, memories, pipelines, clocking, floorplan, frozen outline, power, test |
| `doc/interface.rst` | ports, formats, registers, resets and the outcome of colliding requests |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | the table of layout runs and a record of each run that decided something |
