# oncilla-tmr

oncilla-tmr is the tenant-fair timer expiry engine of a cloud SmartNIC. It holds
up to 4,096 timers for the NIC's tenants on per-tenant timing wheels, takes
inserts, cancels and configuration on two 96-bit command lanes, and returns due
timers on two 64-bit expiry lanes in weighted-fair order. It is built in ASAP7
for a 1.2 GHz core clock as four hardened slices (`tmr_slice`, 14 SRAM macros
each) under a top level (`tmr_top`, 3 SRAM macros).

![Top-level layout](runs/layout/tmr_top.png)

## Status

Both levels pass sign-off in run 67, `make signoff` from a clean clone of
commit `a470204` with an empty build folder and an empty HOME: the sign-off
command's whole run ends SIGNOFF PASS for `tmr_slice` and for `tmr_top`,
every own check passes or reports a listed miss, and the script ran through
without a stop (`runs/67-release-signoff.rst`). The commits after `a470204`
change only documents, records and the layout pictures, and a CI trial from
a clean clone of `5db42cf` with an empty HOME passed 13 of 13 checks.

Run 67 is the first sign-off of the RTL that charges every charge of a grant
at the stride the grant was picked with and drops a tenant's recent picks
when its stride is written, which closes design review rows 35 and 36
(`runs/66-stride-layouts.rst`). The engine is still not signed off against
its whole specification: one of its own targets is missed and listed (the
walker's next head read), and `signoff run --release` passes at the top but
fails at the slice on the mutation bar alone, since a release counts the
design's own bench only (see Release 1.2 below).

## Targets and results

Figures come from run 67, after detailed routing at the slow corner (SS,
0.63 V, 100 C) with 5% derates and extracted wires unless a row says
otherwise.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Inserts accepted per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| Expiries delivered per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| One slice, one due timer per tenant | at least 0.5 a cycle | slices 0 to 3: 0.517, 0.554, 0.541, 0.544 | bench `+test=capacity` |
| Weighted shares across slices (8:1) | 0.889 / 0.111 within 0.05 | 0.906 / 0.094 | bench `+test=fairness` |
| Setup slack, sign-off, every mode and corner | at least 0 ps | slice +10.9 ps, top +18.3 ps | `signoff` slack |
| Hold slack, sign-off, every mode and corner | at least 0 ps | slice +15.8 ps, top +1.9 ps (FF) | `signoff` slack |
| Output slew and load, every mode and corner | Liberty limits | pass at both levels | `signoff` electrical |
| Clock slew at clock pins (TT) | at most 60 ps | slice 27.0 ps, top 30.1 ps | `signoff` clocks |
| Clock slew at every clock tree pin (SS) | at most 60 ps | 58.1 ps (a top memory clock buffer), every mode | `scripts/flat_timing.sh` |
| Port-register skew (SS) | at most 41.65 ps | slice 30.4 ps, top 15.6 ps | `signoff` clocks |
| Static IR drop at full-load power | slice at most 0.5%, top at most 1.9% | slice 0.34%; top 1.29% VDD / 1.34% VSS with the slices' current as the sign-off analysis draws it, 0.80% VDD / 0.72% VSS with it spread along the slices' straps | `signoff` ir, `scripts/ir_spread.sh` |
| DRC (kit deck, sampled windows), LVS | no class beyond a stock block's | pass at both levels | `signoff` drc, lvs |
| Full-load power (TT, with memories) | measured | slice 88.4 mW; top with its four slices 387.8 mW | `signoff` power |
| Idle / partial standard-cell power | at most 15% / 35% of full load | 4.6% / 27.7% (engine standard cells 156.5 mW at full load) | `scripts/power_ratios.py` |
| Flat timing across the levels, every mode | at least 0 ps | setup +6.1 ps at SS, hold +17.8 ps at FF | `scripts/flat_timing.sh` |
| Router DRC markers | none | 0 at both levels, after the ECO too | flow |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | `scripts/vt_share.py` |
| Slice starting utilization | 62% | 62.95% at the frozen outline | `scripts/check_floorplan.tcl` |
| Die area at the frozen outline | slice at most 46,268 um2, top at most 215,242 um2 | 46,268 and 215,242 um2 (225.774 x 204.930 and 463.752 x 464.130 um) | floorplan |
| Channels between slices | at most 12 um | 9.996 um | floorplan check |
| Placed cells, engine | about 265,000 (estimate; `doc/specification.rst`, Cell budget) | 490,589 (4 x 112,299 + 41,393) | final netlists |
| A picked tenant competes again | within 6 cycles | 2 cycles | `scripts/six_cycle.sh` |
| Next bucket's head read, counted inside the walker from the decision on a bucket's last entry (not seen on the expiry lanes) | within 6 cycles | 11 cycles raw in the capacity run, 7 in the workload (open) | `scripts/six_cycle.sh` |
| A turn's first label after the tenant's last | at least one stride up (labels never step back) | one stride up at least in every run, with 77% of expiry credits held | `scripts/label_holds.sh` |
| Scheduler's time after a stride write under queued grants | one stride above the last label | one grant stride above in all 4 rounds; none of 88 grants picked after a stride write keeps the old stride | `scripts/stride_refunds.sh`, `scripts/stride_regrant.sh` |
| Every scan chain shifts | every chain of both levels | all shift: slice 5,600, 5,600, 5,600 flops; top 3,456, 3,456, 3,455 and 48 | `scripts/scan_shift.sh` |
| No control output unknown after reset | none | none | `scripts/four_state.sh` |
| Final netlists equal to the RTL | proved | both levels EQUIVALENT | `tools/equivalence.sh` |
| Mutants caught, all modules / control | 85% / 70% | slice 86.7% / 80%, top 86.7% / 75% | `signoff` mutants, with the slice's own bench `tb/tmr_slice_tb.sv` |
| Line and branch coverage | 90% | slice 99.9% / 99.9%, top 99.8% / 98.5% | `signoff` coverage |
| Gate-level simulation, BIST clean and fault runs | every run passes | pass at both levels, on the synthesized and final netlists | `signoff` gatesim |
| No SRAM enable in idle outside BIST | none | none | bench `+test=idle` |
| Hand-off views read back, top's port paths at SS | no negative slack | setup +15.0 ps in, +87.6 ps out; hold +18.9 ps in, +81.4 ps out | `make handoff-check` |

## Release 1.2

Release 1.2 is commit `a470204`, the commit of run 67. It contains the RTL of
both levels at full size (four slices of 24 tenants and the top, 490,589
placed cells and 59 memories), in which every charge of a grant uses the
stride it was picked with, both layouts to GDS at the frozen outlines with
the routed ECO stage at both levels, the sign-off configuration with both
levels at SIGNOFF PASS, the hand-off views (`make handoff`, read back by
`make handoff-check` on run 67's layouts), the integration notes
(`doc/integration.rst`) and the benches. It replaces release 1.1 (commit
`034701d`, run 65), whose RTL refunded and charged further expiries at the
stride of the moment after a stride write while the tenant's grants were
queued.

It leaves open:

- The next bucket's head is read up to 11 cycles after the previous bucket's
  last entry, against 6. Three walker changes were tried and stay out. The
  third, which also widens an engine's window at each list end, reached
  9 cycles across a grant's end (`runs/63-walker-window.rst`, design review
  rows 29 to 33).
- `signoff run --release` fails at the slice. On release 1.1's layouts the
  slice's release run ended SIGNOFF FAIL on the mutation check alone (73.3%,
  22 of 30, against 85%), with the other 27 checks passing: a release counts
  the design's own bench alone, which is the top's bench seen through
  `u_slice0`, and the slice's own bench `tb/tmr_slice_tb.sv`, which brings
  the figure to 86.7%, counts only outside a release. The same run on
  release 1.2 was stopped by the memory guard when run 67's top stage
  started, after 8 checks had passed. The top's release run on release 1.2,
  run after run 67 and a CI trial, ends SIGNOFF PASS with 29 checks passed
  (`runs/67-release-signoff.rst`).
- The top's hold margin is +1.9 ps at FF, on `exp1_ready` into
  `u_expiry1.spare_count[1]`, below the slice's +15.8 ps. On that path a
  delay cell costs about 2.5 times at SS what it gains at FF, and setup and
  hold together leave about 33 ps, so the two ECO changes that were tried
  stay out (`runs/66-stride-layouts.rst`).
- The slice's setup after detailed placement is -8.2 ps, on the walker's
  take path; the routed layout meets timing (listed as
  `placed_setup_tmr_slice` for CI's placed-stage rule).
- Size: the engine places to 490,589 cells against the requirements'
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
  (`runs/66-stride-layouts.rst`), and pads hold where setup keeps its
  margin.
- A stride write applies to every grant picked after it, and every charge
  of a grant uses the grant's own stride (design review rows 35 and 36).
- Mutation checks pass at both levels, with a paced-credit run, a word-end
  run and a held-credit run in the slice's bench and a labels test in the
  top's fairness run.
- Hand-off views (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, final
  netlists, SPEF per corner and stand-alone constraints per mode of both
  levels, read back in a fresh timing session with no negative port path at
  SS (`make handoff-check`).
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
| `make stride-regrant` | the new stride on every grant picked after a stride write, also from the scheduler's recent picks (closed, design review row 36; not in `make own-checks`) |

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
