# oncilla-tmr

oncilla-tmr is the tenant-fair timer expiry engine of a cloud SmartNIC. It holds
up to 4,096 timers for the NIC's tenants on per-tenant timing wheels, takes
inserts, cancels and configuration on two 96-bit command lanes, and returns due
timers on two 64-bit expiry lanes in weighted-fair order. It is built in ASAP7
for a 1.2 GHz core clock as four hardened slices (`tmr_slice`, 14 SRAM macros
each) under a top level (`tmr_top`, 3 SRAM macros).

![Top-level layout](runs/layout/tmr_top.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
