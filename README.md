# oncilla-tmr

oncilla-tmr is the tenant-fair timer expiry engine of a cloud SmartNIC. It holds
up to 4,096 timers for the NIC's tenants on per-tenant timing wheels, takes
inserts, cancels and configuration on two 96-bit command lanes, and returns due
timers on two 64-bit expiry lanes in weighted-fair order. It is built in ASAP7
for a 1.2 GHz core clock as four hardened slices (`tmr_slice`, 14 SRAM macros
each) under a top level (`tmr_top`, 3 SRAM macros).

![Top-level layout](runs/layout/tmr_top.png)

## Targets and results

Figures come from the RTL frozen at commit `da7e3fd` and the layouts of
runs 41 (slice) and 42 (top), which `make signoff` rebuilt from a clean
checkout of commit `3bd3a0b` (the same netlists and DEFs as runs 39 and 40 in
`runs/`): the layout figures after detailed routing at the slow corner (SS,
0.63 V, 100 C) with 5% derates and extracted wires unless a row says
otherwise, and the sign-off figures from the command's whole run of each
level in that rebuild (`runs/41-clean-signoff.rst`). Bench and mutation
figures come from the bench of commit `fb2c206`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Inserts accepted per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| Expiries delivered per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| One slice, one due timer per tenant | at least 0.5 a cycle | slices 0 to 3: 0.517, 0.554, 0.541, 0.544 | bench `+test=capacity` |
| Weighted shares across slices (8:1) | 0.889 / 0.111 within 0.05 | 0.906 / 0.094 | bench `+test=fairness` |
| Setup slack, sign-off, every mode and corner | at least 0 ps | slice +8.7 ps, top +0.6 ps (func and bist at SS) | `signoff` slack |
| Hold slack, sign-off, every mode and corner | at least 0 ps | slice +14.9 ps, top +6.6 ps (FF) | `signoff` slack |
| Clock slew at clock pins (TT) | at most 60 ps | slice 26.2 ps, top 25.5 ps | `signoff` clocks |
| Port-register skew (SS) | at most 41.65 ps | slice 37.7 ps, top 21.8 ps | `signoff` clocks |
| Static IR drop at full-load power | slice at most 0.8%, top at most 1.6% | slice 0.35%; top 1.42% VDD, 1.04% VSS | `signoff` ir |
| DRC (kit deck, sampled windows) | no class beyond a stock block's | passes at both levels | `signoff` drc |
| Full-load power (TT, with memories) | measured | slice 87.3 mW (33.7 mW of cells); engine standard cells 151.9 mW (top 17.2, slices 4 x 33.7) | `signoff` power |
| Idle / partial standard-cell power | at most 15% / 35% of full load | 4.5% / 27.0% | `scripts/power_ratios.py` |
| Flat timing across the levels, every mode | at least 0 ps | setup +6.0 ps at SS, hold +9.7 ps at FF | `scripts/flat_timing.sh` |
| Router DRC markers | none | 0 at both levels | flow |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | `scripts/vt_share.py` |
| Slice starting utilization | 62% | 61.9% | floorplan, frozen outline |
| Channels between slices | at most 12 um | 9.978 um | floorplan check |
| Placed cells, engine | about 265,000 | 466,765 (4 x 108,084 + 34,429) | final netlists |
| A picked tenant competes again | within 6 cycles | 2 cycles | `scripts/six_cycle.sh` |
| Next bucket's head read after the last entry | within 6 cycles | 11 cycles raw in the capacity run, 7 in the workload (open) | `scripts/six_cycle.sh` |
| Every scan chain shifts | every chain of both levels | all shift: slice 5,240, 5,240, 5,239 flops; top 12 to 14 about 3,456, 15 of 48 | `scripts/scan_shift.sh` |
| No control output unknown after reset | none | none | `scripts/four_state.sh` |
| Final netlists equal to the RTL | proved | both levels EQUIVALENT | `tools/equivalence.sh` |
| Mutants caught, all modules / control | 85% / 70% | slice 67% / 75%, top 73% / 80% (open) | `signoff` mutants |
| No SRAM enable in idle outside BIST | none | none | bench `+test=idle` |

## Status

The engine is not signed off. In the whole runs of the clean rebuild every
check of both levels passes except these: the mutation check over all
modules (open at both levels), the slice's gate-level simulation and record
checks, which passed but failed on their stale rows in `signoff/pending`
(removed since), and the top's levels check, which needs a slice run that
ends PASS or OPEN on the same GDS. The lock check had nothing to compare in
the clean rebuild's folder and passes in the working checkout.

A second whole run of the slice on the same GDS, from a clone of commit
`48451d9` (the stronger bench, the stale rows removed), ends SIGNOFF OPEN with
only the mutation check over all modules open. The top's levels check, run
alone against that report, is then open as well. No whole run of the top
has yet ended OPEN: run 42 read FAIL on its levels check alone, which that
later check turns to open. `runs/signoff.csv`
holds the slice's figures from that second run and the top's from run 42,
with the top's bench figures renewed by a bench-only run with `--record` on
the stronger bench.

RTL freeze: the RTL is frozen at commit `da7e3fd`. The outline derived from
it at 62% starting utilization (slice core 223.614 x 202.770 um, top die
463.752 x 464.130 um, 215,241 um2) is in `doc/specification.rst`, Frozen
outline. Later RTL changes need a reason from a report, a review or a failing
test.

Closed:

- Specification, interface description and design review table (`doc/`),
  with the findings of both reviews built into the design and the weaknesses
  found since listed.
- Full-size RTL of both levels: four slices of 24 tenants each with all 59
  macros; every bench run passes, with both rate goals met.
- Layout of both levels to GDS: designed floorplans, a power grid fed from
  bumps on M8/M9 meshes with a strap pair every 10 um, scan chains stitched
  by location with every clock gate open in shift, clock trees with each
  memory clocked from a buffer of its own, routing with no router marker,
  fill, GDS merged with the slice inside the top, the slice's LEF and Liberty
  views at each corner from sessions of their own.
- The sign-off command's whole run at both levels in the func, shift and bist
  modes at SS, TT and FF, from a clean rebuild by `make signoff`: slack,
  clocks, electrical, IR drop, DRC, LVS, gate-level simulation, coverage,
  equivalence, crossings and power pass at both levels, and the slice's
  second whole run ends OPEN on its mutation check alone.
- Own checks, each seen to fail once on a bad input (`runs/36-full-pass.rst`):
  scan shift through every chain, four-state simulation after reset, flat
  timing across the levels in every mode and corner, SLVT share, the 6-cycle
  targets, idle and partial power against full load, and the routed-layout
  check. All pass in the clean rebuild except the walker's 6-cycle target.
- `make signoff` rebuilds both levels from a clean checkout and runs the
  command and the own checks (2 h 48 min on this machine); CI takes both
  levels through detailed routing to GDS, checks the routed layouts and
  proves both final netlists equal to the RTL. A CI trial from a clean clone
  of commit `e0506de` with an empty HOME passed all 13 checks in 23 minutes;
  the commits after it change documents and the sign-off record only.

Open (each with its figure in `signoff/pending`):

- Mutation checks over all modules: the benches catch 67% of the slice's
  draw and 73% of the top's (bar 85%); both control draws pass. The
  survivors change order or speed within the bench's tolerances, show only
  while a valid is low, need a virtual time of 2^31, or need a BIST fault in
  one memory alone (`runs/41-clean-signoff.rst`).
- The next bucket's head is read up to 11 cycles after the previous bucket's
  last entry when counted raw in the capacity run (7 in the workload); the
  walker's own assertion leaves out waits for a bank or the prefetch arbiter.
- The slice's setup slack after detailed placement is -33.1 ps with ideal
  clocks (run 39), within the stage's 5% bound and met from the clock tree on.
- The top's setup slack at sign-off is +0.6 ps on the `exp0_ready` port path,
  with no margin left for a later change there.
- Size: the engine places to about 467,000 cells against the planned
  265,000, at 24 tenants a slice, the lowest accepted value.
- The top's clock tree is the tree builder's, not an H-tree, and does not
  balance the top's slice-interface registers to the slices' insertion
  delay by design; flat timing meets setup and hold in every mode.
- Weaknesses listed in `doc/design_review.rst`: the scheduler's bounded slip
  of one weight-1 stride, no bench run reaching a virtual-time span of 2^30
  (rows 18, 19), a lone backlogged tenant re-walking a lap-ahead list (row
  21), a slice whose picks lag resuming behind the others (row 22), the
  bench's single fault model and the thin steady-drain margin (rows 24, 25).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It lints the RTL; runs the sign-off command's lock, design, bench and mutant
checks at both levels beside the flow; takes both levels through detailed
routing to GDS at full size; runs the command's early checks on the placed
databases; holds the placed layouts to the floorplan and scan targets and the
routed ones to the routing rules (constraints, macros, supplies, wires, router
markers, slack); and proves both final netlists equal to the RTL. Other
targets:

| Target | Result |
|---|---|
| `make final-tmr_slice`, `make final-tmr_top` | a level's routed database, DEF, netlist, wires and GDS |
| `make signoff` | both levels to GDS, the command's whole run at both levels with the idle and partial power runs, and every own check |
| `make own-checks` | scan shift, four-state, flat timing, SLVT share, equivalence and 6-cycle checks |
| `make handoff` | GDS, LEF, Liberty, netlist, extracted wires and constraints in `build/handoff` |
| `make pictures` | the layout pictures in `runs/layout` |
| `make bumps` | the top's bump feed points for sign-off, from its power grid |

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
