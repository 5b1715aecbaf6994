# oncilla-tmr

oncilla-tmr is the tenant-fair timer expiry engine of a cloud SmartNIC. It holds
up to 4,096 timers for the NIC's tenants on per-tenant timing wheels, takes
inserts, cancels and configuration on two 96-bit command lanes, and returns due
timers on two 64-bit expiry lanes in weighted-fair order. It is built in ASAP7
for a 1.2 GHz core clock as four hardened slices (`tmr_slice`, 14 SRAM macros
each) under a top level (`tmr_top`, 3 SRAM macros).

![Top-level layout](runs/layout/tmr_top.png)

## Targets and results

Figures come from commit 72a3ea0: the bench figures from the sign-off
command's bench check, the layout figures from the flow's detailed placement
(run 22 in `runs/`), at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and an ideal clock, since no clock tree or routing has been run yet.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Inserts accepted per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| Expiries delivered per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| One slice, one due timer per tenant | at least 0.5 a cycle | 0.541 | bench `+test=capacity` |
| Core clock, setup slack at SS | 0 ps (833 ps period, 25 ps uncertainty) | slice -91.2 ps (open), top +67.1 ps | placement, run 22 |
| Placed setup slack for this stage | no worse than -42 ps | slice -91.2 ps (open; -16.2 in run 20), top +67.1 ps | placement, run 22 |
| Hold slack at SS, ideal clock | 0 ps (10 ps uncertainty) | slice +26.7 ps, top +22.2 ps | placement, run 22 |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | synthesis |
| Slice starting utilization | 62% | 61.98% | floorplan check |
| Channels between slices | at most 12 um | 10.03 um | floorplan check |
| Placed cells, engine | about 265,000 | 421,381 (4 x 97,658 + 30,749) | placement, run 22 |
| A picked tenant competes again | within 6 cycles | 3 cycles | scheduler assertion, every bench run |
| Next bucket's head read after the last entry | within 6 cycles | at most 3 (assertion bound) | walker assertion, every bench run |
| Static IR drop at 1.25 x peak | at most 3% (0.8% slice, 1.6% top) | not measured | needs routing |
| Idle / partial standard-cell power | at most 15% / 35% of full load | not measured | needs the final netlists |
| No SRAM enable in idle outside BIST | none | none | bench `+test=idle` |


## Status

The engine is not signed off. It has been taken through placement at both
levels at full size; clock tree, routing, GDS and the sign-off command's full
run have not been done yet. Open items and their figures stand in
`signoff/pending`, and `doc/design_review.rst` lists the review findings and
how each is covered.

Closed:

- Specification, interface description and design review table
  (`doc/`), with the second review's six cases built into the design.
- Full-size RTL of both levels: four slices of 24 tenants each (the
  `SLICE_TENANTS` setting that comes nearest the planned cell count, see
  `runs/17-tenants.rst`) with all 59 macros.
- Testbench and reference model: twelve runs, all under 10 s of simulation
  together, with the sustained workload meeting both rate goals.
- Constraints for the functional, scan shift and BIST modes at both levels,
  the layout flow through detailed placement with scan chains stitched, and
  the floorplan check; the sign-off command's early checks pass on both placed
  layouts.

Open:

- Clock tree, routing, GDS and the sign-off command's whole run at both
  levels, with static IR drop, idle and partial power from gate-level
  activity, and the hand-off views. The scripts for the clock tree and routing
  exist but have only been tried, not run through.
- The bench's `+test=fairness` run fails in its across-slice phase: an expiry
  lane waits with nothing to send for about 200 cycles (listed in
  `signoff/pending`). A lone backlogged tenant's list is walked serially, at
  about 0.28 entries a cycle, and with the bench's one-count tick its drain
  lags, so the tick count is held.
- The mutation check runs in CI but needs every bench run to pass first, so it
  stays open with the fairness run. Coverage has not been run.
- Size: the engine places to about 420,000 cells against the planned 265,000,
  even at 24 tenants a slice, the lowest accepted value (`runs/17-tenants.rst`).
- The scheduler may grant a tenant whose virtual time is up to one weight-1
  stride above the least, a bounded slip that keeps the grant rate above one
  every two cycles (`doc/specification.rst`, Scheduler).
- No bench run reaches a virtual-time span of 2^30, so the resume and floor
  rules for wrap and drift between slices are covered by reasoning only
  (`doc/design_review.rst`, rows 18 and 19).
- The project's own scripts for a scan shift simulation, a four-state reset
  simulation, flat timing across the hierarchy, power ratios, SLVT share and
  IR drop are not written yet.


## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL, runs the sign-off command's lock, design, bench and mutant
checks at both levels, takes both levels through the layout flow at full size,
runs the early constraint checks on each placed database and holds the
floorplan to its targets. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlists of both levels |
| `make place` | placed databases of both levels |
| `make views` | the slice's LEF and Liberty views for the top |
| `make early` | the sign-off command's early checks on the placed databases |
| `make check-floorplan` | the floorplan and scan targets on the placed databases |

`build/` holds every result and may be a link to a cache folder.

The project needs these tools on the machine: the sign-off command `signoff`
(configured in `signoff/`), Verilator, OpenROAD, Yosys and KLayout, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names, with their versions and the steps they run.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: units, memories, pipelines, clocking, floorplan, power, test |
| `doc/interface.rst` | ports, formats, registers, resets and the outcome of colliding requests |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the runs that cover them |
| `doc/integration.rst` | notes for chip integration |
| `runs/` | the table of layout runs and a record of each run that decided something |
