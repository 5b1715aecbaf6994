# oncilla-tmr

oncilla-tmr is the tenant-fair timer expiry engine of a cloud SmartNIC. It holds
up to 4,096 timers for the NIC's tenants on per-tenant timing wheels, takes
inserts, cancels and configuration on two 96-bit command lanes, and returns due
timers on two 64-bit expiry lanes in weighted-fair order. It is built in ASAP7
for a 1.2 GHz core clock as four hardened slices (`tmr_slice`, 14 SRAM macros
each) under a top level (`tmr_top`, 3 SRAM macros).

![Top-level layout](runs/layout/tmr_top.png)

## Targets and results

The layout figures come from runs 45 (slice) and 57 (top), which `make signoff`
rebuilt from a clean clone of commit `75310bf` with the same results (record
`runs/60-release-signoff.rst`), after detailed routing at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and extracted wires unless a row says
otherwise. The sign-off figures come from that run's whole runs: the slice's
ended SIGNOFF OPEN (mutants alone), and the top's ended SIGNOFF FAIL on three hold buffers' output slew, with the mutation and levels checks open. The bench figures come from the bench of
commit `75310bf`. The RTL is the one frozen at commit `da7e3fd`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Inserts accepted per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| Expiries delivered per cycle, sustained | at least 2.0 | 2.000 | bench `+test=workload` |
| One slice, one due timer per tenant | at least 0.5 a cycle | slices 0 to 3: 0.517, 0.554, 0.541, 0.544 | bench `+test=capacity` |
| Weighted shares across slices (8:1) | 0.889 / 0.111 within 0.05 | 0.906 / 0.094 | bench `+test=fairness` |
| Setup slack, sign-off, every mode and corner | at least 0 ps | slice +11.5 ps, top +28.6 ps | `signoff` slack |
| Hold slack, sign-off, every mode and corner | at least 0 ps | slice +14.8 ps, top +7.3 ps (FF) | `signoff` slack |
| Clock slew at clock pins (TT) | at most 60 ps | slice 30.2 ps, top 30.8 ps | `signoff` clocks |
| Clock slew at every clock tree pin (SS) | at most 60 ps | slice 57.0 ps; top 68.0 ps at a band clock gate's pin (open) | `scripts/flat_timing.sh` |
| Top's slice-interface registers against the slices' registers | nearly the same edge | 1.8 ps apart (clock tree stage) | flow |
| Port-register skew (SS) | at most 41.65 ps | slice 37.5 ps, top 9.6 ps | `signoff` clocks |
| Static IR drop at full-load power | slice at most 0.5%, top at most 1.9% | slice 0.42%; top 1.33% with the slices' current as the sign-off analysis draws it, 0.79% VDD / 0.71% VSS with it spread along the slices' straps | `signoff` ir, `scripts/ir_spread.sh` |
| DRC (kit deck, sampled windows) | no class beyond a stock block's | passes at both levels | `signoff` drc |
| Full-load power (TT, with memories) | measured | slice 87.9 mW; top with its four slices 385.6 mW | `signoff` power |
| Idle / partial standard-cell power | at most 15% / 35% of full load | 4.7% / 27.2% (engine standard cells 154.3 mW at full load) | `scripts/power_ratios.py` |
| Flat timing across the levels, every mode | at least 0 ps | setup +19.8 ps at SS, hold +10.4 ps at FF | `scripts/flat_timing.sh` |
| Router DRC markers | none | 0 at both levels | flow |
| SLVT share of cells | at most 25% | 0% (LVT and RVT only) | `scripts/vt_share.py` |
| Slice starting utilization | 62% | 61.9% | floorplan, frozen outline |
| Die area at the frozen outline | slice at most 46,268 um2, top at most 215,242 um2 | 46,268 and 215,242 um2 (225.774 x 204.930 and 463.752 x 464.130 um) | floorplan |
| Channels between slices | at most 12 um | 9.996 um | floorplan check |
| Placed cells, engine | about 265,000 (estimate; 466,000 at 24 tenants, `doc/specification.rst`, Cell budget) | 471,497 (4 x 109,334 + 34,161) | final netlists |
| A picked tenant competes again | within 6 cycles | 2 cycles | `scripts/six_cycle.sh` |
| Next bucket's head read after the last entry | within 6 cycles | 11 cycles raw in the capacity run, 7 in the workload (open) | `scripts/six_cycle.sh` |
| Every scan chain shifts | every chain of both levels | all shift: slice 5,240, 5,240, 5,239 flops; top 3,456, 3,456, 3,455 and 48 | `scripts/scan_shift.sh` |
| No control output unknown after reset | none | none | `scripts/four_state.sh` |
| Final netlists equal to the RTL | proved | both levels EQUIVALENT | `tools/equivalence.sh` |
| Mutants caught, all modules / control | 85% / 70% | slice 80% / 80%, top 83% / 80% (open) | `signoff` mutants, with the slice's own bench `tb/tmr_slice_tb.sv` |
| No SRAM enable in idle outside BIST | none | none | bench `+test=idle` |
| Hand-off views read back, top's port paths at SS | no negative slack | setup +25.0 ps in, +83.3 ps out; hold +28.1 ps in, +95.4 ps out (run 57's layout) | `make handoff-check` |

## Status

The engine is not signed off. In run 60, `make signoff` from a clean clone of
commit `75310bf`, the slice's whole run ends SIGNOFF OPEN with only the
mutation check over all modules open (80% against 85%), and every other
check passes, IR at 0.42% against its new 0.5%. The top's whole run, started after the slice's had ended, ends SIGNOFF FAIL: 25 checks pass, IR among them (1.29% VDD and 1.33% VSS against 1.9%, with the slices' current counted), and electrical fails on three hold buffers whose outputs reach 471 ps of slew at SS against 320 ps (`hold9605/Y`, `hold9657/Y`), in every mode; mutants (83%) and levels (the slice's run is OPEN) are open. The three buffers want an ECO on the routed top, which has not been made.

RTL freeze: the RTL is frozen at commit `da7e3fd`. Both outlines are fixed in
the flow at the frozen figures of `doc/specification.rst`, Frozen outline
(slice core 4,141 sites by 751 rows, top die 463.752 x 464.130 um), and the
floorplan stops when the netlist no longer fits.

Closed:

- Specification, interface description, integration notes and design review
  table (`doc/`), with the findings of every review built into the design or
  listed, and a test plan of the resets.
- Full-size RTL of both levels: four slices of 24 tenants each with all 59
  macros; every bench run passes, with both rate goals met, the resets tested
  alone, together, at their minimum lengths, from a random start and in each
  cycle of the time and BIST select crossings.
- Layout of both levels to GDS at the frozen outlines: designed floorplans,
  a power grid fed from bumps, sized for the slices' current (M7 every
  2.56 um over the slices, two 1.5 um M8/M9 straps of each net every 10 um),
  scan chains stitched by location, clock trees within 60 um spans with each
  memory on a BUFx12f of its own, the top's trunk and H to the slices with
  the band balanced to the slices' insertion delay (1.8 ps apart), routing
  with no router marker, fill, and the GDS merged with the slice inside the
  top.
- The top's static IR drop with the slices' current: 2.88% on run 44's grid,
  1.29% VDD and 1.33% VSS against 1.9% on the new grid (run 60). The sign-off analysis draws each slice's current at the middle of
  each of its M6 supply pins; `scripts/ir_spread.sh` solves the same grid
  with the current spread along the straps and reads 0.79% VDD and 0.71% VSS
  (`runs/45-clock-slew-grid-walker.rst`).
- Clock slew at SS in the slice (79.0 to 57.0 ps), the time and test clock
  pins buffered.
- Hand-off views (`make handoff`): GDS, LEF, Liberty at SS, TT and FF, final
  netlists, SPEF per corner and stand-alone constraints per mode of both
  levels, read back in a fresh timing session with no negative port path at
  SS (`make handoff-check`).
- Own checks, each seen to fail once on a bad input: scan shift, four-state
  after reset, flat timing in every mode and corner with the clock slew at
  every tree pin, SLVT share, the 6-cycle targets, idle and partial power,
  the top's IR with the slices' current spread, and the routed-layout check.
- CI takes both levels through detailed routing to GDS, checks the routed
  layouts and proves both final netlists equal to the RTL; a trial from a
  clean clone of commit `09c5161` with an empty HOME passed all 13 checks.

Open (each with its figure in `signoff/pending`):

- Mutation check of the slice over all modules: 80% (24 of 30) against the
  bar of 85%, and its control draw passes. The survivors and their reasons
  are in `signoff/pending`. The top's check passes at 90% (27 of 30, control
  draw 17 of 20) in a mutants-only run of commit `0e77967`, since the labels
  run catches top mutants 26 and 28.
- The next bucket's head is read up to 11 cycles after the previous bucket's
  last entry, against 6. A walker change reached 6 by the walker's own count
  and, with its detach picks rebuilt, placed at +7.7 ps, but counted across
  the end of a grant it took up to 23 cycles, so it was taken out again; it
  stays in the history for the next attempt (design review row 26).
- Output slew of three of the top's hold buffers at SS: up to 471 ps against
  320 ps (sign-off electrical check, run 60); an ECO on the routed top that
  upsizes them is the next step.
- Clock slew at SS in the top's band: 68.0 ps at a clock gate's pin against
  60; three settings of the band's tree were tried, the best at 62.3 ps at
  the cost of the top's hold margin.
- The top's hold margin is +7.3 ps at FF at sign-off (run 60); padding hold
  to 20 ps cost the expiry lanes' port paths up to 37 ps of setup in three
  trials, so the top keeps 10 ps in the flow.
- The slice's setup slack after detailed placement is -33.1 ps with ideal
  clocks (listed for CI), met from the clock tree on.
- Release 1.0 (`signoff run --release` at each level) has not been run; with
  the items above open it cannot pass.
- Size: the engine places to about 471,000 cells against the requirements'
  estimate of 265,000, at 24 tenants a slice, the lowest accepted value
  (`doc/specification.rst`, Cell budget).
- Weaknesses listed in `doc/design_review.rst`.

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
| `make signoff` | both levels to GDS, the slice's whole run beside the own checks, then the top's, the idle and partial power runs, the top's IR with the slices' current spread, and the power ratios |
| `make own-checks` | scan shift, four-state, flat timing, SLVT share, equivalence and 6-cycle checks |
| `make handoff` | GDS, LEF, Liberty, netlist, extracted wires and stand-alone constraints of both levels in `build/handoff` |
| `make handoff-check` | the hand-off views read back in a fresh timing session, with the top's port paths at SS |
| `make pictures` | the layout pictures in `runs/layout` |
| `make bumps` | the top's bump feed points for sign-off, from its power grid |
| `make ir-spread` | the top's static IR drop with the slices' current spread along their straps (after the top's sign-off run) |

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
