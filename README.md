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
runs 41 (slice) and 44 (top) in `runs/`, built from commit `a28cbb2`: the
layout figures after detailed routing at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and extracted wires unless a row says otherwise, and the
sign-off figures from the command's whole run of each level on those
layouts (`runs/43-top-h-tree.rst`). The slice's run used the bench of commit
`fb2c206` and the top's last run that of commit `6f15d7f`, which places a
BIST fault in one named memory.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Inserts accepted per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| Expiries delivered per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| One slice, one due timer per tenant | at least 0.5 a cycle | slices 0 to 3: 0.517, 0.554, 0.541, 0.544 | bench `+test=capacity` |
| Weighted shares across slices (8:1) | 0.889 / 0.111 within 0.05 | 0.906 / 0.094 | bench `+test=fairness` |
| Setup slack, sign-off, every mode and corner | at least 0 ps | slice +8.7 ps, top +28.1 ps (func and bist at SS) | `signoff` slack |
| Hold slack, sign-off, every mode and corner | at least 0 ps | slice +14.9 ps, top +4.7 ps (FF) | `signoff` slack |
| Clock slew at clock pins (TT) | at most 60 ps | slice 26.2 ps, top 30.5 ps | `signoff` clocks |
| Clock slew at every clock tree pin (SS) | at most 60 ps | slice 79.0 ps, top 68.2 ps (open) | `scripts/flat_timing.sh` |
| Top's slice-interface registers against the slices' registers | nearly the same edge | 3.4 ps late (clock tree stage) | flow |
| Port-register skew (SS) | at most 41.65 ps | slice 37.7 ps, top 13.9 ps | `signoff` clocks |
| Static IR drop at full-load power | slice at most 0.5%, top at most 1.9% | slice 0.35%; top 2.88% VDD, 2.61% VSS with the slices' current (open), its own cells 1.51% | `signoff` ir |
| DRC (kit deck, sampled windows) | no class beyond a stock block's | passes at both levels | `signoff` drc |
| Full-load power (TT, with memories) | measured | slice 87.3 mW (33.7 mW of cells); top with its four slices 383.4 mW (34.1 mW of its own); engine standard cells 152.1 mW (top 17.5, slices 4 x 33.7) | `signoff` power |
| Idle / partial standard-cell power | at most 15% / 35% of full load | 4.6% / 27.0% | `scripts/power_ratios.py` |
| Flat timing across the levels, every mode | at least 0 ps | setup +6.0 ps at SS, hold +7.3 ps at FF | `scripts/flat_timing.sh` |
| Router DRC markers | none | 0 at both levels | flow |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | `scripts/vt_share.py` |
| Slice starting utilization | 62% | 61.9% | floorplan, frozen outline |
| Channels between slices | at most 12 um | 9.978 um | floorplan check |
| Placed cells, engine | about 265,000 | 466,454 (4 x 108,084 + 34,118) | final netlists |
| A picked tenant competes again | within 6 cycles | 2 cycles | `scripts/six_cycle.sh` |
| Next bucket's head read after the last entry | within 6 cycles | 11 cycles raw in the capacity run, 7 in the workload (open) | `scripts/six_cycle.sh` |
| Every scan chain shifts | every chain of both levels | all shift: slice 5,240, 5,240, 5,239 flops; top 12 to 14 about 3,456, 15 of 48 | `scripts/scan_shift.sh` |
| No control output unknown after reset | none | none | `scripts/four_state.sh` |
| Final netlists equal to the RTL | proved | both levels EQUIVALENT | `tools/equivalence.sh` |
| Mutants caught, all modules / control | 85% / 70% | slice 80% / 80%, top 83% / 80% (open) | `signoff` mutants, with the slice's own bench `tb/tmr_slice_tb.sv` |
| No SRAM enable in idle outside BIST | none | none | bench `+test=idle` |

## Status

The engine is not signed off. The slice's whole run on the layout of run 41
ends SIGNOFF OPEN, with only the mutation check over all modules open. The
top's last whole run on the layout of run 44, started after the slice's had
ended and on the bench of commit `6f15d7f`, fails its IR check (2.88%
against 1.9%, with the slices' current counted for the first time) and has
the mutation and levels checks open; every other check passes. An earlier
whole run of the top on the same layout, which counted the slices at no
power, passed IR at 1.43%. `runs/signoff.csv` holds the figures of the
slice's run and of the top's last run.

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
  fill, GDS merged with the slice inside the top (the same bytes from the
  same layout), the slice's LEF and Liberty views at each corner from
  sessions of their own.
- The top's clock: a trunk up the lower channel to a root at the die center,
  an H from there to the four slice clock pins, and the band's tree below a
  tap whose delay brings the top's slice-interface registers to the slices'
  mean insertion delay (3.4 ps apart at the clock tree stage, run 44).
- The sign-off command's whole run at both levels in the func, shift and bist
  modes at SS, TT and FF (runs 41 and 44): slack, clocks, electrical, DRC,
  LVS, gate-level simulation, coverage, equivalence, crossings and power pass
  at both levels, and IR drop at the slice.
- Own checks, each seen to fail once on a bad input (`runs/36-full-pass.rst`):
  scan shift through every chain, four-state simulation after reset, flat
  timing across the levels in every mode and corner, SLVT share, the 6-cycle
  targets, idle and partial power against full load, and the routed-layout
  check. All pass on runs 41 and 44 except the walker's 6-cycle target and
  the clock slew at the slow corner.
- `make signoff` rebuilds both levels from a clean checkout and runs the
  command and the own checks (2 h 48 min on this machine); CI takes both
  levels through detailed routing to GDS, checks the routed layouts and
  proves both final netlists equal to the RTL. A CI trial from a clean clone
  of commit `6f15d7f` with an empty HOME passed all 13 checks in 22 minutes;
  the commits after it change documents, the sign-off record and
  `scripts/signoff.sh`. The last run of `make signoff` from a clean checkout
  was at commit `3bd3a0b`, before the top's H-tree.

Open (each with its figure in `signoff/pending`):

- Mutation checks over all modules: the benches catch 67% of the slice's
  draw and 80% of the top's (bar 85%); both control draws pass. The top's
  survivors change order within the bench's tolerances or hold a slice's
  clock gate open, which changes power only; the slice's change order or
  speed within tolerance, show only while a valid is low, or need a virtual
  time of 2^31 (`runs/41-clean-signoff.rst`).
- The top's static IR drop is 2.88% (VDD) and 2.61% (VSS) against 1.9% once
  each slice's 87.3 mW is drawn at its supply pins, in the top's whole run
  that started after the slice's had ended. The worst points are the slices'
  supply terminals; the top's own cells drop at most 1.51%. The earlier top
  runs counted the slices at no power and read 1.43%.
- Clock slew at the slow corner: 79.0 ps at a branch buffer's input in the
  slice and 68.2 ps at a clock gate's clock pin in the top, against 60 ps at
  every pin of the trees (`runs/43-top-h-tree.rst`). Sign-off's check of the
  clock pins at TT passes.
- The next bucket's head is read up to 11 cycles after the previous bucket's
  last entry when counted raw in the capacity run (7 in the workload); the
  walker's own assertion leaves out waits for a bank or the prefetch arbiter.
- The slice's setup slack after detailed placement is -33.1 ps with ideal
  clocks (run 39), within the stage's 5% bound and met from the clock tree on.
- The top's hold slack at sign-off is +4.7 ps at FF on a register path in
  the ingress queue, with little margin for a later change.
- Size: the engine places to about 466,000 cells against the planned
  265,000, at 24 tenants a slice, the lowest accepted value.
- Weaknesses listed in `doc/design_review.rst`: the scheduler's bounded slip
  of one weight-1 stride, no bench run reaching a virtual-time span of 2^30
  (rows 18, 19), a lone backlogged tenant re-walking a lap-ahead list (row
  21), a slice whose picks lag resuming behind the others (row 22), and the
  thin steady-drain margin (row 25).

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
| `make handoff` | GDS, LEF, Liberty, netlist, extracted wires and stand-alone constraints of both levels in `build/handoff` |
| `make handoff-check` | the hand-off views read back in a fresh timing session, with the top's port paths at SS |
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
