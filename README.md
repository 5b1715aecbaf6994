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
run 37 (slice) and run 38 (top) in `runs/`, built by the flow of commit
`c5ddb8c` with the GDS of commit `82f7fa9`: the bench figures from the
sign-off command's bench check, the layout figures after detailed routing at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and extracted wires unless
a row says otherwise, and the sign-off figures from the command's whole run of
each level on those layouts (`runs/36-full-pass.rst`).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Inserts accepted per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| Expiries delivered per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| One slice, one due timer per tenant | at least 0.5 a cycle | 0.541 | bench `+test=capacity` |
| Weighted shares across slices (8:1) | 0.889 / 0.111 within 0.05 | 0.906 / 0.094 | bench `+test=fairness` |
| Setup slack, sign-off, every mode and corner | at least 0 ps | slice -0.95 ps (one input port path, func and bist at SS), +128 ps at TT; top -8.1 ps (bist, SS, the top's BIST engine; open), func met | `signoff` slack |
| Hold slack, sign-off, every mode and corner | at least 0 ps | slice +14.8 ps (FF); top -6.65 ps (shift and bist, FF, an expiry FIFO's BIST read enable; open), func met | `signoff` slack |
| Clock slew at clock pins (TT) | at most 60 ps | slice 119 ps at 83 of 15,721 pins (open); top 145 ps at 19 of 10,552 pins, port-register skew 77 ps at 9 registers (open) | `signoff` clocks |
| Static IR drop at full-load power | slice at most 0.8%, top at most 1.6% | slice 0.36%; top 5.48% VDD, 4.88% VSS (open) | `signoff` ir |
| Full-load power (TT, with memories) | measured | slice 87.7 mW (34.1 mW of cells); engine 385 mW (153.7 mW of cells: top 17.4, slices 4 x 34.1) | `signoff` power (the top's from a power-only run) |
| Idle / partial standard-cell power | at most 15% / 35% of full load | 4.6% / 27.1% | `scripts/power_ratios.py` |
| Setup slack at SS, routed (own check) | at least 0 ps | slice +0.8 ps, top +22.7 ps | `scripts/check_route.tcl` |
| Hold slack at SS, routed (own check) | at least 0 ps | slice +35.5 ps, top +22.4 ps | `scripts/check_route.tcl` |
| Flat timing across the levels, func, SS / FF | at least 0 ps | setup +0.9 ps, hold +10.1 ps at FF | `scripts/flat_timing.sh` |
| Flat timing, bist and shift modes | at least 0 ps | bist SS setup -13.8 ps; hold -4.4 ps at FF (open) | `scripts/flat_timing.sh` |
| Router DRC markers | none | 0 at both levels | flow, runs 37 and 38 |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | `scripts/vt_share.py` |
| Slice starting utilization | 62% | 61.9% | floorplan, frozen outline |
| Channels between slices | at most 12 um | 9.978 um | floorplan check |
| Placed cells, engine | about 265,000 | 475,238 (4 x 110,120 + 34,758) | final netlists |
| A picked tenant competes again | within 6 cycles | 2 cycles | `scripts/six_cycle.sh` |
| Next bucket's head read after the last entry | within 6 cycles | 9 cycles, raw (open) | `scripts/six_cycle.sh` |
| Every scan chain shifts | every chain of both levels | all shift: slice 5,240, 5,240, 5,239 flops; top 12 to 14 about 3,450, 15 of 48 | `scripts/scan_shift.sh` |
| No control output unknown after reset | none | none | `scripts/four_state.sh` |
| Final netlists equal to the RTL | proved | both levels EQUIVALENT | `tools/equivalence.sh` |
| No SRAM enable in idle outside BIST | none | none | bench `+test=idle` |

## Status

The engine is not signed off: the sign-off command ends OPEN or FAIL at
both levels, with every open item in `signoff/pending` and below. Both
levels have been taken from the RTL through synthesis, scan insertion,
placement, clock tree, routing and fill to GDS at full size, and the
command has run whole on each.

RTL freeze: the RTL is frozen at commit `da7e3fd`. The outline derived from
it at 62% starting utilization (slice core 223.614 x 202.770 um, top die
463.752 x 464.130 um, 215,241 um2) is in `doc/specification.rst`, Frozen
outline. Later RTL changes need a reason from a report, a review or a failing
test.

Closed:

- Specification, interface description and design review table (`doc/`),
  with the findings of both reviews built into the design and the weaknesses
  found since listed (rows 20 to 22).
- Full-size RTL of both levels: four slices of 24 tenants each with all 59
  macros; every bench run passes, with both rate goals met.
- Layout of both levels to GDS: designed floorplans, power grid with bumps on
  M8 and M9, scan chains stitched by location with every clock gate open in
  shift, clock trees, routing with no router marker, fill, GDS merged with the
  slice inside the top, the slice's LEF and Liberty views at each corner from
  sessions of their own.
- The sign-off command's whole run at both levels in the func, shift and bist
  modes at SS, TT and FF (slice run 37, top run 38). At the slice these pass:
  lock, size, structure, design, bench, coverage (90% of lines and branches
  from the bench), equivalence and RTL, crossings, constrained, exceptions,
  sdc, placement, macros, grid, routing, LVS, parasitics, corners, power and
  static IR drop (0.36% against 0.8%); at the top, lock, size, structure,
  design, bench, coverage, equiv, rtl, crossings, constrained, exceptions,
  sdc, placement, macros, grid, routing, LVS, parasitics, corners and
  power had passed when this landed. A DRC run on the slice's current GDS,
  which leaves the memories empty, passes.
- Own checks, each seen to fail once on a bad input (`runs/36-full-pass.rst`):
  scan shift through every chain, four-state simulation after reset, flat
  timing across the levels in every mode and corner, SLVT share, the 6-cycle
  targets, idle and partial power against full load, and the routed-layout
  check.
- `make signoff` rebuilds both levels and runs the command and the own checks;
  CI takes both levels through detailed routing to GDS, checks the routed
  layouts and proves both final netlists equal to the RTL.

Open (each with its figure in `signoff/pending` where a check fails):

- The slice's sign-off run 37 fails on (each row in `signoff/pending`):
  gate-level simulation, which failed from random start states because the
  bench held the resets low from time 0 (fixed in the bench, netlist runs not
  repeated); DRC, 172 M4 spacing markers between the LEF pins
  and supply bars that the GDS drew inside each memory (the GDS now leaves
  the memories empty, and a DRC run on it passes); clock slew of 119 ps at 83 clock pins
  beside the bucket-head memories; slew of 402 ps on 26 scan-enable pins;
  -0.95 ps setup on one input port path; and the record row, which a whole
  run with `--record` writes.
- The top's sign-off run 38 (its first attempt was stopped by the machine
  running out of memory and was started again): setup -8.1 ps and hold
  -6.65 / -5.9 ps on the top's BIST paths in the bist and shift modes; no
  buffer at the time_rst_n and trst_n ports; clock slew 145 ps and port
  register skew 77 ps at the registers beside the eastern expiry FIFO; static
  IR drop 5.48% on VDD and 4.88% on VSS against 1.6%, worst inside the
  slices (one feed point a bump and M8/M9 straps 1.6 um wide every 50 um, at
  1.8 W/mm2). Its DRC, gate-level simulation, mutation and record checks had
  not reported when this landed; the run was still going.
- Flat timing of the top's BIST paths: -13.8 ps setup in the bist mode at SS
  at the top's BIST engine, and -4.4 / -3.6 ps hold at FF at an expiry FIFO's
  read enable. The top repairs its BIST paths for slew only, because timing
  them with the functional paths crowded the FIFO pins (run 37); an ECO stage
  on the routed top is the next step.
- The next bucket's head is read up to 9 cycles after the previous bucket's
  last entry when counted raw (capacity run; 7 in the workload); the walker's
  own assertion leaves out waits for a bank or the prefetch arbiter.
- Mutation checks: the benches catch 60% of the slice's draw (bar 85%) and
  65% of its control draw (bar 70%), and 73% of the top's (bar 85%); the
  survivors need better tests (`runs/26-slice-signoff.rst`).
- Size: the engine places to about 475,000 cells against the planned
  265,000, at 24 tenants a slice, the lowest accepted value.
- The top's clock tree is the tree builder's, not an H-tree, and does not
  balance the top's slice-interface registers to the slices' insertion
  delay by design; flat timing meets setup and hold in the functional mode.
- Weaknesses listed in `doc/design_review.rst`: the scheduler's bounded slip
  of one weight-1 stride, no bench run reaching a virtual-time span of 2^30
  (rows 18, 19), a lone backlogged tenant re-walking a lap-ahead list (row
  21), and a slice whose picks lag resuming behind the others (row 22).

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
