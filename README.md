# Buteo-MDP

`mdp` is the memory-dependence predictor and load-queue alias checker of a
binary-translating VLIW core. Each cycle it takes a bundle of up to two loads
and two stores, predicts which loads must wait for an in-flight store (a
store-set table in eight regfiles and a last-store table in flops), and
checks every store address against the loads that the translator hoisted
above it (a 72-entry load-queue CAM). A violation rolls back its atomic
region and trains the predictor, and a region that keeps failing is sent to
the translator as a retranslation hint over a 64-bit uncore link. It is one
flat block on ASAP7 with M1 to M7 only, at 1.067 GHz, with 14 SRAMs.

![layout of mdp: cells coloured by unit, SRAMs dark, M6 and M7 straps as thin lines](runs/layout.png)

The picture shows the final layout: the load queue (orange) over the lower
leg between the address pins in the south and the rollback pins in the east,
the last-store table (green) and the issue and prediction stages in the
west, the region table (blue) and the uncore link (purple) in the west leg,
the eight store-set and two load-queue regfiles in the south band and the
four region RAMs in the north (dark). Cells that synthesis named without
their unit are grey. `make runs/layout.png` draws it.

**Status: not signed off.** `make signoff` from a clean checkout of commit
`5cafb52` ends in SIGNOFF OPEN: 27 checks pass, power and IR are open (`runs/signoff-03-whole.rst`). Every check
that the sign-off command can run passes. Its power and IR checks stop on
the locked configuration (an SRAM power of 0.0 mW, which the command
refuses), so they stand open in `signoff/pending` with reasons that start
with 'tool:'. Our own IR check stands in and passes at the specification's
SRAM load; at the heavier load of the SRAM views it reads 3.6 and 3.9%.
The figures below come from that run and its own checks unless the table
names another run.

| target (specification) | measured | run |
|---|---|---|
| `clk_core` 937.2 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +66.2 ps (TT +206, FF +250) | signoff-03 |
| hold at FF with 8 ps uncertainty, every mode | +10.2 ps (SS +29.2, TT +17.2) | signoff-03 |
| `clk_uncore` 533 MHz, asynchronous; crossings within 0.937 ns | all crossings bounded; crossing check passes | signoff-03 |
| scan shift at 100 MHz, full scan, clock gating | 17 chains (16 on `clk_core`), 8,876 scan flops; a pattern shifted through every chain; shift and capture met at every corner | signoff-03, `make netlist-scan` |
| port budgets 375 / 470 / 515 / 845 ps | sdc, constrained and exceptions pass in every mode | signoff-03 |
| SLVT at most 28% of cells | 18.6% | `make check-layout` |
| 2:1 outline with the northeast quarter notched, 58% starting utilization | core 250.56 x 125.28 um, die bounding box 32,207 um2 (the locked goal) | `make check-floorplan`, signoff-03 |
| pins on their planned edges, none in the notch | all 869 pins on their edges | `make check-floorplan` |
| nothing above M7; grid at most 25% of M6 and of M7 tracks | no wire above M7; grid 17.7% of M6, 23.1% of M7 | signoff-03, `make check-layout` |
| static IR drop within 3% per rail, SRAMs at 1.8 and 2.2 mW (estimates) | VDD 2.40%, VSS 2.53%; at the SRAM views' own load VDD 3.58%, VSS 3.89% (estimates); the command's check cannot run (`tool:` row) | `make check-ir` |
| at most 5 cycles from PC to prediction | 5 | bench `case=workload` |
| at most 5 cycles from store address to rollback | 5 | bench `case=workload` |
| one bundle per cycle sustained | 1.000 | bench `case=workload` |
| about 80,000 placed cells | 77,304 (synthesized 62,566) | signoff-03 |
| 14 SRAMs at full size | 14, 5,618 um2 | signoff-03 |
| DRC and LVS | no marker beyond a stock block's; LVS passes | signoff-03 |
| power on the workload (no target) | logic 21.8 mW, SRAMs 70.7 mW (estimate), 92.6 mW at TT | `make check-ir` |

Closed: RTL at full size with its bench (13 runs, 100% line and branch
coverage, 30 of 30 mutants caught in both draws), directed runs at depths
32, 76 and 96, the Murphi models, the flow to a routed, filled GDS with no
router marker, the flow's own extraction within 1.4 ps of sign-off's
(`runs/extract-01-flow-against-signoff.rst`), the hand-off views and every
check that the sign-off command can run. Open: the command's power and IR
checks (`tool:` rows), the IR drop at the SRAM views' own load
(`runs/grid-01-ir-drop.rst`), and the gaps listed under "Not covered" in
`doc/verification.rst`.

**RTL freeze.** The RTL is frozen as of commit `2a6931e`, its last change:
from now on a change to `rtl/` needs a reason from a report, a review or a
failing test. The frozen netlist at 58% starting utilization sets the
outline at W = 250.56 um and H = 125.28 um for the core, a die of
252.72 x 127.44 um (bounding box 32,207 um2), an L-shaped core of
23,543 um2 and an L-shaped die of 24,359 um2.

## Release 1.0

Release 1.0 is commit `5cafb52`: `make signoff` from a clean checkout of it
gave the figures above. Later commits change only documents and run records.
It contains the RTL, bench, models, constraints, flow, the sign-off
configuration and the hand-off views in `views/` (LEF abstract, timing models
at SS, FF and TT, stand-alone constraints of each mode; `make views` also
writes the GDS, netlists and SPEF). `signoff run signoff/mdp.toml --release`
on that layout ends in SIGNOFF FAIL: 28 checks pass (the record among them),
and power and IR fail, because a release allows nothing open. It is not signed off: the power and IR rows
stay open as above. The integration notes (`doc/integration.rst`) give the
chip team the outline, pins, feed lattice and currents, clocks, resets, scan
and power.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks CI runs (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the failing cases of the project's own checks, the flow at full size through detailed routing, ECO and extraction with its report checks, the floorplan, layout and stack checks, early sign-off, equivalence, the two netlist simulations, the depth runs, the views and their checks, and the IR check |
| `make bench` / `make bench-verilator` | the thirteen bench runs in the simulator or in Verilator |
| `make bench-depth` | the directed cases at LQ_DEPTH 32, 76 and 96 |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs Debian's `rumur`; not in CI) |
| `make place`, `make route`, `make final` | the flow to placement, to detailed routing and fill, and to the final netlist, DEF and GDS |
| `make route-report`, `make flow-timing` | the final layout's checks and timing on the flow's own extraction |
| `make check-ir` | static IR drop at the specified SRAM load |
| `make views`, `make check-views` | the hand-off views in `build/views/`, and their checks; `make views-copy` refreshes `views/` |
| `make integration-figures` | every figure of the integration notes, from the build |
| `make signoff` | rebuilds to GDS, runs the project's layout, flow, IR and view checks, then the sign-off command |

The build needs the installed ASAP7 kit and its flow platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and Python 3, and the tools that
`tools/README.rst` names, with their versions and the step each one runs.
Sign-off is the machine's `signoff` command, configured in
`signoff/mdp.toml`; only its `SIGNOFF PASS` counts as signed off. Results go
to `build/`, which is not committed.

## Documents

- `doc/specification.rst`: what the block does, cycle by cycle
- `doc/interface.rst`: every port, its timing and the protocol rules
- `doc/floorplan.rst`: outline, sizes, regions, pins, power grid and clocks
- `doc/constraints.rst`: budgets and timing exceptions
- `doc/verification.rst`: the bench, the models, the project's own checks and what they cover
- `doc/integration.rst`: what the chip team needs, and the set-up script of the seven-layer stack
- `doc/design_review.rst`: the review findings and the tests that cover them
- `model/README.rst`: the Murphi models
- `views/README.rst`: the hand-off views
- `tools/README.rst`: the tools the build runs, their versions and the step each one runs
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something
