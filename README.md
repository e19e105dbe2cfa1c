# Buteo-MDP

`mdp` is the memory-dependence predictor and load-queue alias checker of a
binary-translating VLIW core. Each cycle it takes a bundle of up to two loads
and two stores, predicts which loads must wait for an in-flight store (a
store-set table in eight regfiles and a last-store table in flops), and
checks every store address against the loads that the translator hoisted
above it (a 72-entry load-queue CAM). A violation rolls back its atomic
region, naming the oldest younger overlapping load, and trains the
predictor, and a region that keeps failing is sent to the translator as a
retranslation hint over a 64-bit uncore link. It is one flat block on ASAP7
with M1 to M7 only, with 14 SRAMs, in two speed grades of the same RTL,
outline and pins: `mdp` at 1.067 GHz and `mdp_1200` at 1.2 GHz.

![layout of mdp: cells coloured by unit, SRAMs dark, M6 and M7 straps as thin lines](runs/layout.png)

The picture shows the final layout of the 1.067 GHz grade, drawn by `make runs/layout.png`. Each
placed cell has the colour of its unit. A cell that the flow added (a
repair, hold or port buffer, a tie cell) takes the unit of the logic it
drives, and the clock tree is black. No placed cell is left grey
(`runs/layout-legend.rst` gives the rule and the counts).

| colour | RGB | unit |
|---|---|---|
| vermilion | 213,94,0 | `u_lq`, the load queue (58.5% of the cell area), over the lower leg between the address pins in the south and the rollback pins in the east |
| bluish green | 0,158,115 | `u_lfst`, the last-store table in flops (19.8%), in the west |
| reddish purple | 204,121,167 | `u_violation` (6.8%), at the east end of the lower leg |
| sky blue | 86,180,233 | `u_predict` (4.7%) |
| purple | 120,60,160 | `u_uncore`, the uncore link and its FIFOs (3.4%), in the west leg |
| orange | 230,159,0 | `u_issue` (1.5%) |
| blue | 0,114,178 | `u_region`, the region table (1.1%) |
| yellow | 240,228,66 | `u_train` (1.0%) |
| olive | 153,153,51 | `u_ssit`, the logic around the store-set regfiles (0.7%) |
| wine | 136,34,85 | `u_lq_ram`, the logic around the load-queue regfiles (0.7%) |
| teal, indigo | 68,170,153 and 51,34,136 | `u_core_reset_sync`, `u_uncore_reset_sync` |
| black | 0,0,0 | clock tree (1.9%) |
| sand | 221,204,119 | top level: 15 port buffers and a tie cell |
| dark grey | 60,60,60 | the 14 SRAMs: eight store-set and two load-queue regfiles in the south band, four region RAMs in the north |
| light blue, light red lines | | M6 and M7 supply straps |

**Status: release 1.5, both grades laid out again with the
oldest-violator select and the link's reopen order mended, and both signed
off.** On a clean clone with an empty build (signoff-14), a plain `make
signoff` ends in SIGNOFF PASS for `mdp` at 1.067 GHz (30 checks, the record among them), and
`signoff run signoff/mdp.toml --release` in SIGNOFF PASS; a plain `make
signoff-1200` ends in SIGNOFF PASS for `mdp_1200` at 1.2 GHz (31 checks, the
frozen check, all 8 goals and the record among them), and `signoff run
signoff/mdp_1200.toml --release` in SIGNOFF PASS. The clone was made at
commit `c57241c`, built both layouts from empty, and was brought to
`8d0563f`, whose later changes are sign-off records and `signoff/pending`
only (`runs/signoff-14-whole.rst`). Commits after `8d0563f` change
documents, run records, the layout picture, one comment of
`flow/settings.tcl` and a report target (`make clock-slew`).
`signoff/pending` is empty.

## Release 1.5: oldest-violator select and link reopen order

Release 1.5 mends two faults of releases 1.1 to 1.3, in both grades, with
one new layout run each (design review D1 and D2):

* a rollback now names the oldest younger overlapping load by tag, as the
  requirements ask, not the first violating load in queue order. The load
  queue keeps four age groups (positions modulo 4, 18 entries each) with an
  age matrix each, written at the edge after allocation; V2 takes each
  group's oldest match over both store ports, and V3 the oldest of the four
  winners by a tag compare, within the same five edges from store address to
  rollback. Suppression stays by queue position (specification, "Violation
  pipeline");
* each side of the uncore link raises its up flag two edges of its own
  clock after its FIFO pointers read zero instead of one, so a cleared
  pointer reaches the other domain ahead of up even when its path takes the
  whole one-period bound of the crossing constraints and the flag's almost
  none (specification, "Resets").

Ports, pins, outline and abstract are those of release 1.1. The select adds
612 age bits and 72 tag compares, and the synthesized netlist grows from
62,580 to 66,471 cells; the outline stays the one frozen at RTL freeze, now
filled to 60% at the start of placement. The 1.067 GHz layout gets release
1.2's supply metal after routing (`flow/metal.tcl`), the 1.2 GHz layout in
its grid script as in release 1.3. The 1.067 GHz clock tree bounds each leaf
cluster to 40 um: unbounded, one leaf net had stretched 88 um and given a
register 68 ps of clock slew at the typical corner, over sign-off's 60 ps
(`runs/cts-02-leaf-span.rst`). The attempts that set the other flow
choices are in `runs/select-01-age-groups.rst`.

![1.2 GHz layout of release 1.5](runs/layout-1200.png)

The 1.067 GHz layout is at the top of this page and the 1.2 GHz layout
above, drawn by `make runs/layout.png` and `make runs/layout-1200.png`.

Figures of release 1.5, from the sign-off runs of signoff-14
(`runs/signoff-14-whole.rst`) and the project's own checks:

| target (specification) | `mdp`, 1.067 GHz | `mdp_1200`, 1.2 GHz | run |
|---|---|---|---|
| `clk_core` period at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 937.2 ps, setup +46.06 ps | 833.3 ps, setup +44.18 ps | signoff-14 |
| hold at FF, 8 ps uncertainty, every mode | +8.85 ps | +9.18 ps | signoff-14 |
| crossings within one core period; max_delays | crossing check passes; 0.937 ns | crossing check passes; 0.833 ns | signoff-14 |
| at most 5 cycles from store address to rollback, naming the oldest younger overlapping load | 5 (bench); `case=oldest` passes | the same RTL | bench `case=workload`, `case=oldest` |
| clock slew at the registers, at most 60 ps at TT | 34.755 ps | 30.231 ps | signoff-14 |
| SLVT at most 28% of cells | 18.3% | 17.5% | `make check-layout`, `make grade-check-layout` |
| outline, pins and abstract of release 1.1 | the same; `views/mdp.lef` unchanged | the same; frozen pins, pin order and outline pass | `make check-floorplan`, signoff-14 |
| starting utilization (a figure; 58% at RTL freeze) | 60.0% | 59.6% | `make check-floorplan`, `make grade-check-floorplan` |
| grid at most 25% of M6 and M7 tracks | 18.0%, 23.1% | 18.5%, 23.1% | `make check-layout`, `make grade-check-layout` |
| static IR drop at the SRAM views' load (estimate; limit 3%, the grade's goal 2.5%) | VDD 2.401%, VSS 2.249% (own check 2.48%, 2.38%) | VDD 2.327%, VSS 2.121% (own check 2.43%, 2.47%) | signoff-14, `make check-ir`, `make grade-check-ir` |
| static IR drop at the specified SRAM load (estimate) | 1.78%, 1.79% (own check) | 1.74%, 2.15% (own check) | `make check-ir`, `make grade-check-ir` |
| one bundle per cycle sustained | 1.000 | 1.000 | bench `case=workload` |
| about 80,000 placed cells | 84,119 (synthesized 66,457) | 79,241 (synthesized 64,732) | signoff-14 |
| power on the workload (no target; estimate) | 95.2 mW | 105.4 mW | signoff-14 |
| DRC and LVS | no marker beyond a stock block's; LVS passes | the same | signoff-14 |

New tests: the directed cases `oldest` (the input of fault D1, which the
released RTL fails), `suppress_oldest` and `age_wrap`, the age-pair sweep at
the end of `hoist` (every pair of every group in both write directions),
the regenerated cases whose rollbacks follow from the select, the Murphi
models' check that every rollback names the oldest violator (it fails the
first-in-queue select), and `make reopen-bench`, a bench of the uncore link
that delays the hint write pointer into the uncore's synchronizer: no stale
word in 2,000 trials on this RTL, and `make reopen-bench-released` reports
stale words in 51 of 1,000 trials on the released RTL.

Closed: both faults mended in the RTL with their tests, the review of the
change, the Murphi models, both layouts with no router marker and positive
setup and hold, the own checks of both (layout, floorplan, timing, IR,
netlist runs, views, equivalence), the integration notes and floorplan
document restated for these layouts, and SIGNOFF PASS of both grades, plain
and `--release`, from an empty build (signoff-14). The status-and-clear copy
carries both mends and passes its function groups.

Open:

* A closed side of the link clears its pointers on a synchronized open flag
  that can lag the other side's opening (design review A3); not mended here
  and not tested.
* The layout ECO of status and clear (release 1.4) has not been made on the
  release 1.5 layouts, so `mdp_clear` and `mdp_1200_clear` are not signed
  off at this commit; their configurations and scripts run at `1c53e09`.
* The stock DRC markers on the added supply metal were not counted again on
  the new layouts.
* The gaps under "Not covered" in `doc/verification.rst`, among them the
  second rollback of one region that suppression by position allows, the
  limits of the reopen bench (no clock skew or metastability modelled, the
  1.067 GHz clocks only, the hint FIFO only), and the rounding that the
  integration figures' feed-current check absorbs.
* CI took 38.5 minutes in a dry run at `11d92cf` (ci-05 in
  `runs/ci-01-lanes.rst`), most of it in the 1.067 GHz flow's router calls;
  the aim is 30 minutes.

`signoff/pending` is empty.

## Releases 1.1 and 1.2 as released

The section below is the status of releases 1.1 and 1.2 as they were signed
off. Their layouts are built at the commits named there, not at this one,
whose RTL differs.

**Release 1.3, the 1.2 GHz grade `mdp_1200`, was signed off beside
releases 1.1 and 1.2.** On a clean clone of commit `7b66f76` with an empty
`build/`, a plain `make signoff-1200` as the first command ends in SIGNOFF
PASS for `mdp_1200` (31 checks, the frozen check, every goal and the
record among them), and `signoff run signoff/mdp_1200.toml --release` after
it in SIGNOFF PASS, with the figures of signoff-09
(`runs/signoff-11-whole.rst`). See "Release 1.3" below. Release 1.4, the
status-and-clear ECO of both grades, is in progress: `make
signoff-1200-clear` ended in SIGNOFF PASS for `mdp_1200_clear` and `signoff run
signoff/mdp_clear.toml --record` in SIGNOFF PASS for `mdp_clear`, on builds
that were not empty (`runs/signoff-12-clear.rst`); the clean-checkout and
`--release` runs of both ECO layouts remain (see "Release 1.4").

**Releases 1.1 and 1.2: signed off**, first on commit `ebfe985` and
again on commit `34a83ff` (signoff-10, with the same figures). On a clean
checkout of commit `ebfe985`, a plain `make signoff` ends in SIGNOFF PASS for release
1.1 (30 checks, the record among them), `make signoff-eco` in SIGNOFF PASS
for release 1.2, the IR ECO (31 checks, the frozen check and every goal
among them), and `signoff run signoff/mdp_eco.toml --release` in SIGNOFF
PASS (`runs/signoff-08-whole.rst`). Release 1.2 is that commit; see
"Release 1.2" below. The table below is release 1.1's. The command's ir
check, at the SRAM views' own load, reads VDD 2.798% and VSS 2.592% there,
under the 3% limit, after the feed lattice was moved so that every feed
point stands on a crossing of its own rail's M6 and M7 straps
(`runs/grid-02-feed-lattice.rst`); the grid's metal and the whole layout of
release 1.1 are those of release 1.0. Its figures come from signoff-05 on
the same layout, which signoff-06 and signoff-08 repeated, and its own
checks unless the table names another run.

| target (specification) | measured | run |
|---|---|---|
| `clk_core` 937.2 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +66.2 ps (TT +206, FF +250) | signoff-05 |
| hold at FF with 8 ps uncertainty, every mode | +10.2 ps (SS +29.2, TT +17.2) | signoff-05 |
| `clk_uncore` 533 MHz, asynchronous; crossings within 0.937 ns | all crossings bounded; crossing check passes | signoff-05 |
| scan shift at 100 MHz, full scan, clock gating | 17 chains (16 on `clk_core`), 8,876 scan flops; a pattern shifted through every chain; shift and capture met at every corner | signoff-05, `make netlist-scan` |
| port budgets 375 / 470 / 515 / 845 ps | sdc, constrained and exceptions pass in every mode | signoff-05 |
| SLVT at most 28% of cells | 18.6% | `make check-layout` |
| 2:1 outline with the northeast quarter notched, 58% starting utilization | core 250.56 x 125.28 um, die bounding box 32,207 um2 (the locked goal) | `make check-floorplan`, signoff-05 |
| pins on their planned edges, none in the notch; the notch left to the chip | all 869 pins on their edges; the abstract draws the L on OVERLAP and has nothing in the notch | `make check-floorplan`, `make check-views` |
| nothing above M7; grid at most 25% of M6 and of M7 tracks | no wire above M7; grid 17.7% of M6, 23.1% of M7 (densest 30 um window 19.1% and 24.0%) | signoff-05, `make check-layout` |
| static IR drop within 3% per rail, SRAMs at 1.8 and 2.2 mW (estimates) | VDD 2.10%, VSS 2.27% (own check; the command cannot run at this load) | `make check-ir` |
| the same at the SRAM views' own load (the sign-off configuration's; estimate) | VDD 2.798%, VSS 2.592% (own check 2.92%, 2.88%) | signoff-05, `make check-ir` |
| at most 5 cycles from PC to prediction | 5 | bench `case=workload` |
| at most 5 cycles from store address to rollback | 5 | bench `case=workload` |
| one bundle per cycle sustained | 1.000 | bench `case=workload` |
| about 80,000 placed cells | 77,304 (synthesized 62,566) | signoff-05 |
| 14 SRAMs at full size | 14, 5,618 um2 | signoff-05 |
| DRC and LVS | no marker beyond a stock block's; LVS passes | signoff-05 |
| power on the workload (no target) | 92.44 mW at TT, 70.66 mW of it in the SRAMs (estimate); the own check reads 92.57 and 70.73 mW | signoff-05, `make check-ir` |

Closed: RTL at full size with its bench (13 runs, 100% line and branch
coverage, 30 of 30 mutants caught in both draws), directed runs at depths
32, 76 and 96, the Murphi models, the flow to a routed, filled GDS with no
router marker, the flow's own extraction within 1.4 ps of sign-off's
(`runs/extract-01-flow-against-signoff.rst`), the hand-off views with an
abstract that leaves the notch to the chip, and every check of the
sign-off command. Open: the gaps listed under "Not covered" in
`doc/verification.rst`, and a margin of 0.2 points on the IR drop at the
SRAM views' load, which the chip's own drop to the feed points must fit in.

**RTL freeze.** The RTL is frozen as of commit `2a6931e`, its last change:
from now on a change to `rtl/` needs a reason from a report, a review or a
failing test. The frozen netlist at 58% starting utilization sets the
outline at W = 250.56 um and H = 125.28 um for the core, a die of
252.72 x 127.44 um (bounding box 32,207 um2), an L-shaped core of
23,543 um2 and an L-shaped die of 24,359 um2.

## Release 1.4: status and clear (not released)

The status-and-clear layout ECO below ran on the layouts of releases 1.2
and 1.3, at commit `1c53e09`, and was never released. This commit no longer
builds those layouts, so the ECO's layout, sign-off and netlist targets
(`flow/clear_layout.mk`, `tools/clear_equivalence.mk`) are out of the build
and CI. The patched copy is still made from the current sources and keeps
its bench, cases, module bench and the sign-off command's function groups
(`make clear-copy`, `make clear-bench`, `make clear-region-bench`), so it
carries the mends of release 1.5; its layout ECO on the release 1.5 layouts
has not been made.

Release 1.4 adds one configuration packet, status and clear (opcode 0x08),
to both speed grades as a functional ECO on their released layouts:
`mdp_clear` on release 1.2's layout at 1.067 GHz and `mdp_1200_clear` on
release 1.3's at 1.2 GHz. The packet sends a status word as 0x06 does and
restarts the three status counters at the edge that pushes it, at 1 where
that counter's event falls on the same edge (specification, "Status and
clear"). Nothing else that a port shows changes, and 0x00 and 0x07 stay
ignored.

The released sources stay byte-equal. The RTL change to `mdp_region`, the
reference model's and the case generator's changes, the bench's new
records and the changed cases are patches in `eco/status_clear`, which
`make clear-copy` applies to a copy under `build/clear/src`; that copy is
simulated, synthesized at each grade (the equivalence reference and
`files.synth`) and mutated by the ECO configurations.

`flow/eco_clear.tcl` is one script for both layouts (`make clear-eco`,
`make clear-1200-eco`). It presents 0x08 to the released decode of 0x06, so
the wait term of `cfgq_pop` and the status term of `hintq_push` are the
released ones and their paths from the region RAM read gain no gate, and it
gates the D inputs of the 48 counter flops. The new cells take filler sites
beside the logic they join; the new and changed nets are routed
incrementally; no placed cell moves and no register is added
(`runs/clear-01-eco.rst`, five attempts).

![status-and-clear layout at 1.2 GHz, the 92 new cells ringed in magenta](runs/layout-1200-clear.png)

`runs/layout-clear.png` is the same picture of the 1.067 GHz layout.

| figure | `mdp_clear` (1.067 GHz) | `mdp_1200_clear` (1.2 GHz) | run |
|---|---|---|---|
| new cells, fillers taken and added | 92; 299 and 22 | 92; 299 and 21 | clear-01 |
| new nets, existing nets rerouted, router markers | 92, 73, 0 | 92, 73, 0 | clear-01 |
| setup on the flow's extraction, released and ECO (goal) | +65.4 and +65.4 ps (60) | +17.4 and +17.4 ps (12) | clear-01 |
| hold, released and ECO (goal 8 ps) | +10.2 and +10.2 ps | +8.9 and +8.9 ps | clear-01 |
| new paths: region RAM row through the remap, counters' D inputs | +78.9 ps, +97.0 ps | +41.3 ps, +110.5 ps | clear-01 |
| sign-off command | SIGNOFF PASS (30 checks; frozen 5 of 5, goals 8 of 8), setup +66.092 ps, hold +10.233 ps, drop 2.278% | SIGNOFF PASS (30 checks; frozen 5 of 5, goals 10 of 10), setup +17.420 ps, hold +8.862 ps, drop 2.345% | signoff-12 |
| SLVT share (at most 28%) | 18.7% | 25.1% | `make clear-check-layout`, `make clear-1200-check-layout` |
| equivalence with the patched copy | passes | passes | `make clear-equivalence`, `make clear-1200-equivalence` |
| own IR check at the views' load and at the specified load (goal 2.5%; estimates) | VDD 2.42%, VSS 2.37%; 1.81%, 1.52% | VDD 2.31%, VSS 2.31%; 1.55%, 1.72% | `make clear-check-ir`, `make clear-1200-check-ir` |
| released cases, unchanged, on the ECO netlist (12 runs) | 12 pass | 12 pass | `make clear-released-cases` |
| the copy's changed cases on the ECO netlist | 3 pass | 3 pass | `make clear-netlist-cases` |
| abstract | byte-equal to release 1.1's | byte-equal to release 1.1's | `views/clear/`, `views/1200_clear/` |

Closed so far: the patches, the copy's bench (the twelve sign-off runs in
the 40 s budget) with its bad cases, the module bench of `mdp_region` that
fails on counters restarting at 0, both ECO layouts with their route,
layout, timing and IR checks, equivalence of both netlists with the copy
(and its bad case against the released RTL), the released cases on both
ECO netlists, the configuration check, the views, CI lanes for both ECOs
(ci-02), and the sign-off command on both ECO layouts with `--record` on builds that were not empty (`mdp_clear` SIGNOFF PASS, `mdp_1200_clear` SIGNOFF PASS; `runs/signoff-12-clear.rst`). Open: the plain and `--release` sign-offs of
both ECO layouts on a clean checkout of one commit with an empty build,
which compare the records now in `runs/signoff.csv`; the releases 1.1 to
1.3 rebuilt from that same commit; the weaknesses of the new tests listed
under "Not covered" in `doc/verification.rst`; and `flow/eco_ir.mk`'s
submake, which marks the ECO folder's final stamp old (`-o`) without also
marking it new, so that an incremental build of release 1.2 after a change
of its ECO does not redo the GDS and later stages (a build from an empty
folder is not affected; the release 1.4 targets mark it new as well).

## Release 1.3: the 1.2 GHz grade

Release 1.3 adds a second speed grade, `mdp_1200`, with `clk_core` at
833.3 ps (1.2 GHz, 1:1 with the LPDDR5X-9600 command clock) and the same
RTL, SRAMs, outline, pins and abstract, so that either grade takes the same
place in the chip. The 1.067 GHz grade (releases 1.1 and 1.2) stays as it
is: its final DEFs keep their SHA-256 (release 1.1 `cf7cea3b...`, release
1.2 `e4ee592d...`) and its stand-alone constraints are rebuilt byte for
byte. On a clean checkout, `make signoff-1200 SIGNOFF_FLAGS=--record` ends
in SIGNOFF PASS for `mdp_1200` (30 checks, the frozen check and every goal
among them; `runs/signoff-09-whole.rst`), and the figures below come from
that run unless a line names another. Neither signoff-09 nor signoff-10
started from an empty build: the grade's frozen check reads release 1.1's
final DEF, which `make signoff-1200` did not build before commit `7b66f76`,
and their builds held it from earlier commands (signoff-10's from a CI dry
run). On a clean clone of commit `7b66f76` with an empty build, a plain
`make signoff-1200` builds that layout too and ends in SIGNOFF PASS with the
same figures and the record check passed (31 checks), and `signoff run
signoff/mdp_1200.toml --release` after it in SIGNOFF PASS
(`runs/signoff-11-whole.rst`). On commit `34a83ff`, `make signoff` and
`make signoff-eco` passed for releases 1.1 and 1.2 on the build of
signoff-10 (`runs/signoff-10-whole.rst`).

The grade is built in `build/g1200` (`make grade-final`, `flow/grade.mk`)
with the shared constraints at `MDP_GRADE=1200` (`constraints/mdp_grade.sdc`:
core period, scaled core port budgets, one-period bound on crossings and
resets), the 1.067 GHz grade's outline, and the grade's own layout settings
(`flow/settings_1200.tcl`): useful skew on three register groups whose paths
out had far more slack than their paths in, an ECO that keeps 15 ps of
setup in hand, and release 1.2's supply metal drawn by the grid script with
the grade's own straps. Four attempts are recorded in `runs/grade-01` to
`grade-05`. Its sign-off configuration, `signoff/mdp_1200.toml`, includes
the grade's limits file (`signoff/mdp_1200.limits.toml`: the `clk_core`
period and the core port budgets) ahead of the locked limits, so that those
entries bind and every other limit is the locked one; it has a `[frozen]`
table that holds the pins, their order and the outline to release 1.1's
final DEF, and the goals `period_clk_core_ns` and `max_delays_ns` at most
0.8333 and `ir_drop_pct` at most 2.5. `make signoff-1200` runs the grade's
flow, its own checks and the command.

![1.2 GHz grade: cells coloured by unit as above, with the grade's added supply metal](runs/layout-1200.png)

| target (the grade's) | measured | run |
|---|---|---|
| `clk_core` 833.3 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +17.4 ps | signoff-09 |
| hold at FF with 8 ps uncertainty, every mode | +8.9 ps | signoff-09 |
| `clk_uncore` 533 MHz, asynchronous; crossings within one core period (0.833 ns) | all crossings bounded; longest `set_max_delay` 0.833 ns (goal `max_delays_ns` at most 0.8333) | signoff-09 |
| port budgets 333 / 418 / 333 / 458 ps, uncore link 845 ps | each the binding entry of the grade's limits file in the sdc items; sdc, constrained and exceptions pass in every mode | signoff-09 |
| scan shift at 100 MHz, full scan, clock gating | 17 chains, 8,876 scan flops; a pattern shifted through every chain; shift and capture met at every corner | signoff-09, `make grade-netlist-scan` |
| function of the released RTL; at most 5 cycles PC to prediction and store address to rollback; one bundle per cycle | the same RTL and bench runs at 833.3 ps: 5, 5, 1.000; equivalence passes | signoff-09 |
| outline, pins and abstract of release 1.1; die box at most 32,207 um2 | frozen pins, pin order and outline pass against release 1.1; `views/1200/mdp.lef` equals `views/mdp.lef`; 32,207 um2 | signoff-09 |
| starting utilization (a figure) | 57.7% of the fixed core with the grade's netlist | `make grade-check-floorplan` |
| nothing above M7; grid at most 25% of M6 and M7 tracks | grid 18.5% of M6 (densest window 20.7%), 23.1% of M7 (24.0%); nothing added on M7 | signoff-09, `make grade-check-layout` |
| static IR at most 2.5% per rail at the SRAM views' load (estimate) | VDD 2.35%, VSS 2.11% (own check 2.31%, 2.31%) | signoff-09, `make grade-check-ir` |
| the same at the specified SRAM load scaled to 1.2 GHz | VDD 1.55%, VSS 1.72% (own check) | `make grade-check-ir` |
| SLVT at most 28% of cells | 25.1% | `make grade-check-layout` |
| synthesized cells at most 160,000 | 61,849 (61,208 counted by sign-off) | signoff-09 |
| power on the workload (no target) | 105.2 mW at TT, 79.3 mW of it in the SRAMs (estimate) | `make grade-check-ir` |
| DRC and LVS | no marker beyond a stock block's; LVS passes | signoff-09 |

Closed for release 1.3: the grade's whole sign-off, plain and with the
release bars, beside fresh whole sign-offs of releases 1.1 and 1.2 on the
same commit; the grade's timing at 833.3 ps in every mode and
corner, its footprint against release 1.1's, the drop goal at both loads in
the own check and at the views' load in the command, and the review
findings G1 to G4 (`doc/design_review.rst`). Four attempts led there: the
released flow at 833.3 ps closed with 4.5 ps but over the drop goal on grid
H, useful skew on the three register groups whose paths out had the slack
took the closest classes 15 to 50 ps up, the grid script then drew the
supply metal, and two routing stalls in the column of `u_ssit.bank[7]`'s
pins were cleared by leaving one added strap out there and capping the
ECO's router calls (`runs/grade-01` to `grade-05`). The added stacks and
arrays avoid the stock deck's V2.M3.AUX.2 and V6.M7.AUX.2 markers that
release 1.2's drew; V5.M6.AUX.2 cannot be avoided with that deck, and adds
about 5,400 markers on the placed grid in rules that sign-off does not
judge (`doc/floorplan.rst`).

Open: the IR and power figures at the SRAM views' load rest on
typical-only SRAM views and stay estimates; the report's sdc items say
that each port budget holds, not which entry bound, so that the grade's own
entries binding is argued from the values (each is below the locked entry
of the same name, which would have failed them; `runs/signoff-09-whole.rst`);
the stock-rule markers of the added metal were counted by rule in windows,
not read one by one; the grade's margin on the drop is 0.15 points (VDD) at
the views' load, with a clock buffer as its worst point; and the gaps under
"Not covered" in `doc/verification.rst`.

CI builds the grade through detailed routing beside the 1.067 GHz flow,
with its route, floorplan, layout and timing checks and its early
sign-off. It leaves out the grade's IR check, views, netlist runs and the
sign-off command, which `make signoff-1200` runs. CI runs its checks in
lanes (`scripts/ci_checks.py`): the grade's flow and checks, the 1.067 GHz
flow and the checks that need no layout side by side, then three lanes on
the 1.067 GHz layout. `.ci/run` on a clean clone of `34a83ff`, with an
empty HOME, took 35.1 minutes and passed 44 checks, with the last part of a
whole sign-off running beside its first 12 minutes; with the checks one
after another it had taken 62.7 minutes (`runs/ci-01-lanes.rst`).

## Release 1.2: the IR ECO

Release 1.2 is commit `ebfe985`: on a clean checkout of it, `make
signoff-eco` ends in SIGNOFF PASS with 31 checks, the frozen check, every
goal and the record among them, and `signoff run signoff/mdp_eco.toml
--release` on the same build also ends in SIGNOFF PASS; a plain `make
signoff` there signs off release 1.1 (`runs/signoff-08-whole.rst`). Later
commits change only documents and run records.

It is a metal-only ECO on release 1.1's final, routed and filled
layout, for a static drop of at most 2.5% per rail at the SRAM views' load
with release 1.1's feed lattice. Release 1.1 stays as it is: `make signoff`
still rebuilds and signs it off, and the ECO starts from its final database
in its own folder, `build/eco` (`make eco-ir`, `flow/eco_ir.tcl`, metal list
`flow/eco_ir_metal.tcl`). It adds eight M5 straps beside the regfile pin
escapes of the south band's channels, a VDD M6 strap across the bottom of
the load-queue channel and a second VDD M6 strap beside the feed row over
the store-set regfiles, and the router moves the signal wires that the new
metal blocks (`runs/eco-ir-01-metal.rst`). No cell, pin or outline changes;
the netlist is release 1.1's byte for byte.

![ECO layout: as above, with the second VDD M6 strap of the feed row over x = 62 to 133 um](runs/layout-eco.png)

Its own sign-off configuration, `signoff/mdp_eco.toml` (name `mdp_eco`),
includes the locked limits and release 1.1's feed points, has a `[frozen]`
table that starts at release 1.1's final DEF and keeps the netlist, base
layers, pins and outline, and sets the ECO's goals: `ir_drop_pct` at most
2.5, `setup_slack_ns` at least 0.060 and `hold_slack_ns` at least 0.008.
`make check-eco-config` holds the rest of it equal to `signoff/mdp.toml`.
Its views are in `views/eco/`; the abstract is release 1.1's byte for byte.

`make signoff-eco SIGNOFF_ECO_FLAGS=--record` on a clean checkout of
`386ac0d` first recorded its figures (SIGNOFF PASS, 30 checks,
`runs/signoff-07-whole.rst`); signoff-08 gave the same figures:

| figure | release 1.1 (signoff-06, signoff-08) | release 1.2 (signoff-07, signoff-08) |
|---|---|---|
| static drop at the SRAM views' load, command (estimate) | VDD 2.798%, VSS 2.592% | VDD 2.278%, VSS 2.236% |
| the same, own check (`make eco-check-ir`) | VDD 2.92%, VSS 2.88% | VDD 2.42%, VSS 2.37% |
| static drop at the specified SRAM load, own check | VDD 2.10%, VSS 2.27% | VDD 1.81%, VSS 1.52% |
| setup slack, func, SS / hold slack, FF | +66.2 / +10.2 ps | +66.1 / +10.2 ps |
| frozen: cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 1,343 |
| grid share of M6 / M7 (densest 30 um window) | 17.7% / 23.1% (19.1% / 24.0%) | 18.0% / 23.1% (19.3% / 24.0%) |
| router markers, DRC, LVS | none; no marker beyond a stock block's; pass | the same; 1,218 more markers in the unjudged stock rules |
| power on the workload (command) | 92.44 mW | 92.47 mW |

The block now leaves the chip 0.72 points (VDD) and 0.76 points (VSS) of
the 3% at the views' load for its own drop to the feed points.

Closed for release 1.2: the drop at the views' load at 2.5% or less on
both rails in the command's check and in the own check (which also holds the
specified load to 2.5%), with the frozen check and the slack goals, and
nothing in `signoff/pending`. Open: the IR and power figures at the views'
load rest on the SRAMs' typical-only views and stay estimates; the lattice
phase stays a condition on the chip; the ECO added 1,218 markers net in
stock rules that the command does not judge and that release 1.1 already
breaks, most on the new straps' own via stacks and arrays (placed by
coordinate, not read one by one); and the gaps that `doc/verification.rst` lists under "Not
covered", the ECO's among them (its views' bad cases run only on release
1.1's build, and the stage's own count of rerouted nets misses wires that
changed shape at the same length).

CI runs the ECO stage with its route report, layout, timing-goal, IR and
view checks, and the bad cases of the ECO's configuration and timing-goal
checks. It leaves out the sign-off command on the ECO (a whole run), `make
eco-integration-figures`, the ECO picture and the views' bad cases on the
ECO layout, which run on release 1.1's build only.

## Release 1.1

Release 1.1 is commit `c830ed1`: a plain `make signoff` from a clean
checkout of it ends in SIGNOFF PASS, 30 checks passed with the record among
them (`runs/signoff-06-whole.rst`). Release 1.1 had first named commit
`115bae3`, whose layout is the same byte for byte. Its whole run used
`--record`, which skips the record check, and ended in SIGNOFF PASS with 29
checks; but that commit's `runs/signoff.csv` predates the power figure, so a
plain `make signoff` on it ends in SIGNOFF FAIL on the record check alone
("1 figures are not in runs/signoff.csv: power_mw"). `c830ed1` is the first
commit whose records hold that figure. It differs from release 1.0 only in
the chip's feed lattice: VDD
at (7.5 + 30i, 9.585 + 30j) um and VSS at (10.5 + 30i, 5.835 + 30j) um, in
`signoff/mdp.power.toml`. The layout is the same byte for byte, and of the
views only the abstract's supply pins moved. It contains the RTL, bench,
models, constraints, flow, the sign-off configuration and the hand-off
views in `views/` (LEF abstract, timing models at SS, FF and TT,
stand-alone constraints of each mode; `make views` also writes the GDS,
netlists and SPEF). The integration notes (`doc/integration.rst`) give the
chip team the outline, abstract, pins, feed lattice and currents, IR
budget, clocks, resets, scan and power.

## Release 1.0

Release 1.0 is commit `82186a1`: `make signoff` from a clean checkout of it
ended in SIGNOFF OPEN, 28 checks passed and ir open, with the command's
drop at the SRAM views' load at VDD 3.565% and VSS 3.716% on the feed
lattice of that time (`runs/signoff-04-whole.rst`). The release run on the
same build ended in SIGNOFF FAIL, because a release allows nothing open.
Release 1.0 had first named commit `5cafb52`, whose whole run could not run
the command's power and IR checks on the configuration of that time.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks CI runs (`.ci/run` calls it): sign-off's lock, design, bench, coverage and mutant checks, the failing cases of the project's own checks, the reopen bench and its bad case, the 1.067 GHz flow at full size through detailed routing, ECO, supply metal and extraction with its report checks, the floorplan, layout and stack checks, early sign-off, equivalence, the two netlist simulations, the depth runs, the views and their checks, the IR check, the 1.2 GHz grade's flow beside it with its route, floorplan, layout and timing checks, early sign-off and equivalence, and the status-and-clear copy's function groups, case checks and module bench; in lanes that run side by side (`scripts/ci_checks.py`). CI leaves out the grade's IR check, views and netlist runs and the sign-off command, which `make signoff` and `make signoff-1200` run |
| `make bench` / `make bench-verilator` | the sixteen bench runs in the simulator or in Verilator |
| `make reopen-bench`, `make reopen-bench-released` | the bench of the uncore link's reopen with a late hint write pointer, on the RTL and on the released RTL, which must send stale words |
| `make bench-depth` | the directed cases at LQ_DEPTH 32, 76 and 96 |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs Debian's `rumur`; not in CI) |
| `make place`, `make route`, `make final` | the flow to placement, to detailed routing and fill, and to the final netlist, DEF and GDS |
| `make route-report`, `make flow-timing` | the final layout's checks and timing on the flow's own extraction |
| `make check-ir` | static IR drop at the specified SRAM load, and its figures at the SRAM views' load |
| `make views`, `make check-views` | the hand-off views in `build/views/`, and their checks; `make views-copy` refreshes `views/` |
| `make integration-figures`, `make grade-integration-figures` | the figures of the integration notes for each grade, from the build |
| `make clock-slew` | the worst clock slews at the typical corner on the flow's extraction, with each pin's leaf net and its span (a report without a limit) |
| `make signoff` | rebuilds to GDS, runs the project's layout, flow, IR and view checks, then the sign-off command |
| `make grade-place`, `make grade-final` | the 1.2 GHz grade's flow to placement and to its final netlist, DEF and GDS, in `build/g1200` |
| `make grade-check-route`, `grade-check-floorplan`, `grade-check-layout`, `grade-flow-timing`, `grade-check-ir`, `grade-views`, `grade-check-views`, `grade-signoff-early` | the project's checks on the grade's layout, its views and its early sign-off; `make grade-views-copy` refreshes `views/1200/` |
| `make path-classes-final`, `make grade-path-classes-placed`, `grade-path-classes-final` | the worst setup path of each class of `clk_core`, by which the grade was budgeted |
| `make signoff-1200` | rebuilds the grade's layout, runs its own checks, then the sign-off command on `signoff/mdp_1200.toml` |
| `make clear-copy` | the patched status-and-clear copy in `build/clear/src`, from the patches listed in `eco/status_clear/series` |
| `make clear-bench`, `clear-bench-bad`, `clear-region-bench`, `clear-region-bench-bad`, `clear-cases`, `clear-cases-check` | the copy's bench runs and bad cases, the module bench of `mdp_region` and its bad case, and the copy's cases regenerated and checked |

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
- `doc/constraints.rst`: budgets of both speed grades and timing exceptions
- `doc/verification.rst`: the bench, the models, the project's own checks and what they cover
- `doc/integration.rst`: what the chip team needs, and the set-up script of the seven-layer stack
- `doc/design_review.rst`: the review findings and the tests that cover them
- `model/README.rst`: the Murphi models
- `views/README.rst`: the hand-off views
- `tools/README.rst`: the tools the build runs, their versions and the step each one runs
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something
