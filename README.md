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

![layout of mdp](runs/layout.png)

**Status: not signed off.** Every sign-off check passes except the static
IR drop. The figures below come from the second whole sign-off run
(`runs/signoff-02-whole.rst`) on the layout that the flow of commit `341312b`
builds, which the later commits do not change; the table says where a figure
comes from another run. What is open stands in `signoff/pending`.

| target (specification) | measured | run |
|---|---|---|
| `clk_core` 937.2 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +59.4 ps (TT +198, FF +248) | signoff-02 |
| hold at FF with 8 ps uncertainty, every mode | +4.0 ps (SS +23.1, TT +16.3) | signoff-02 |
| `clk_uncore` 533 MHz, asynchronous; crossings within 0.937 ns | all crossings bounded; crossing check passes | signoff-02 |
| scan shift at 100 MHz, full scan, clock gating | 17 chains (16 on `clk_core`), 8,876 scan flops, 114 clock gates; shift and capture met at every corner | signoff-02, `make netlist-scan` |
| port budgets 375 / 470 / 515 / 845 ps | sdc, constrained and exceptions pass in every mode | signoff-02 |
| SLVT at most 28% of cells | 14.6% | `make check-layout` on the same layout |
| 2:1 outline with the northeast quarter notched, 58% starting utilization | W 250.56 um, 57.9% at global placement | `make check-floorplan` |
| pins on their planned edges, none in the notch | all 869 pins on their edges | `make check-floorplan` |
| nothing above M7; grid at most 25% of M6 and of M7 tracks | no net above M7; grid 12.5% of M6, 22.7% of M7 | signoff-02, `make check-layout` |
| static IR drop within 3% per rail (SRAMs at 1.8 and 2.2 mW, estimates) | **VDD 5.7%, VSS 8.6%: open**; the check loads the SRAMs with 97.5 mW, not the 26.8 mW the specification gives | signoff-02 |
| at most 5 cycles from PC to prediction | 5 | bench `case=workload` |
| at most 5 cycles from store address to rollback | 5 | bench `case=workload` |
| one bundle per cycle sustained | 1.000 | bench `case=workload` |
| about 80,000 placed cells | 76,997 (synthesized 62,566) | signoff-02 |
| 14 SRAMs at full size | 14, 5,618 um2 | signoff-02 |
| DRC and LVS | no marker beyond a stock block's; LVS passes | signoff-02 |

Closed: RTL at full size with its bench (12 runs, 100% line and branch
coverage, 30 of 30 mutants caught in both draws), the Murphi models, the
flow to a routed, filled GDS with no router violation, and every sign-off
check but the IR drop. Open: the IR drop, and LQ_DEPTH 76, which would come
nearer 80,000 placed cells but needs the bench's case generator reworked
(`runs/sizing-01-lq-depth.rst`).

**RTL freeze.** The RTL is frozen as of commit `2a6931e`, its last change:
from now on a change to `rtl/` needs a reason from a report, a review or a
failing test. The frozen netlist
at 58% starting utilization sets the outline at W = 250.56 um and H = 125.28 um
for the core, a die of 252.72 x 127.44 um (bounding box 32,207 um2), an
L-shaped core of 23,543 um2 and an L-shaped die of 24,359 um2.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks CI runs (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the failing cases of the project's own checks, the flow at full size through detailed routing with its report checks, the floorplan and layout checks, early sign-off, equivalence, and the two netlist simulations |
| `make bench` / `make bench-verilator` | the twelve bench runs in the simulator or in Verilator |
| `make bench-depth` | the directed cases at LQ_DEPTH 32 and 96 |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs Debian's `rumur`; not in CI) |
| `make place`, `make route`, `make final` | the flow to placement, to detailed routing and fill, and to the final netlist, DEF and GDS |
| `make signoff` | rebuilds to GDS, runs the project's layout and flow checks, then the sign-off command |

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
- `doc/verification.rst`: the bench, the models and what they cover
- `doc/design_review.rst`: the review findings and the tests that cover them
- `model/README.rst`: the Murphi models
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something
