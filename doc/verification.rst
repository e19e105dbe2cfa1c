Verification of mdp
===================

``mdp`` is checked at its ports against a cycle model written from the
*Buteo-MDP specification*. A core model drives the block model by the rules
of *Interface of mdp* and records every input and every expected output in
an event file. The testbench replays the event file into the RTL, compares
every core-side output at every edge, checks the hint words on the uncore
link, and checks the core's own side of the protocol, so a case that breaks
an interface rule fails too. The same bench runs in sign-off under
Verilator and in the simulator of the tools include (``make bench``).

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``model/reference/mdp_model.py``
     - block model, edge by edge: both pipelines, the store-set and
       last-store tables, the load queue, suppression, training, the count
       queue and region table. The uncore link is kept at the transaction
       level.
   * - ``model/reference/core.py``
     - core model: issue, address timing, waits, commits, flushes and
       re-issue, resets and packets, and the writer of the event file
   * - ``model/reference/gen_cases.py``
     - the cases, directed and random (``make cases``)
   * - ``tests/cases/``
     - event files at ``LQ_DEPTH`` 72, and in ``depth32/``, ``depth76/`` and
       ``depth96/`` the directed cases at those depths
   * - ``tb/mdp_tb_body.svh``
     - replay, output compare, hint check, protocol checker and figures,
       shared by ``mdp_tb`` and ``mdp_depth_tb``
   * - ``tb/mdp_xcheck_tb.sv``, ``tb/mdp_scan_tb.sv``
     - the two netlist runs (see below)

The block model raises an error when a case puts an event into a window
whose outcome the specification leaves open (a crossing delay, a running
sweep, a closed link, a hint that may meet a full hint FIFO), so every
expected output in an event file is fixed by the specification. Fields
without a valid bit are driven with random values by the bench.

Program order and hoisting
~~~~~~~~~~~~~~~~~~~~~~~~~~

A region in the core model is a list of bundles. In a hoisted region each
instruction carries its position in program order, and its tag is the
region's first tag plus that position, so the bundles of a region carry
their tags in any order and the two slots of a bundle too. The random
generator derives the program order from the placement by a local shuffle
that moves loads later in program order than their bundles, that is above
stores. A commit names the youngest tag of a region and a flush its oldest,
which may belong to a bundle not yet issued. A region whose hint has left is
taken as retranslated: its loads then wait for every older store of the
region, issued or not.

Same-edge entry sweep
~~~~~~~~~~~~~~~~~~~~~

The sweep in ``violations`` checks the direct compare of a load address
sampled at the same edge as a store address, at every load-queue entry, from
both load ports against both store ports. It issues pairs of regions. The
first region of a pair holds two loads, or one, on bytes its stores do not
touch. The second holds two stores and the two loads that meet them at the
same edges, load slot 0 at the pair's start entry and slot 1 at the next,
each against the store port that the pair's crossing picks. A flush re-issues
its regions onto the entries they held, so the generator knows every entry
from the load count. It takes the one-load step only when the two-load step
would land on a start entry and crossing already done, and stops when every
entry has started a pair under both crossings. At every even depth from 32 to
96 that takes exactly ``2 * LQ_DEPTH`` pairs (144 at 72), and the generator
checks that the sweep itself reached all ``4 * LQ_DEPTH`` combinations of
entry, load port and store port.

Uncore FIFOs
~~~~~~~~~~~~

The block model keeps the hint path of the specification, eight words in
the FIFO and one on ``unc_hint_data``. A hint word counts as held from its
push until the channel has run for 80 edges. A status word counts as held
from the edge its packet is offered, and its 80 edges start only at the end
of its window, because the crossing delay is open. A hint pushed while nine
words are surely held is dropped, and its region stays unhinted. A hint
pushed while the FIFO may be full has no fixed outcome, so the model refuses
the case.

``fifofull`` stalls the hint channel, lets one hint word reach
``unc_hint_data``, then fills the FIFO with eight more. A tenth hint of
region 189 meets the full FIFO and is dropped. A status packet then waits for
room in the hint FIFO and holds the core side of the link, so the 23 packets
behind it fill the configuration FIFO. Between them are a clear of region
180, thresholds 3, 5 and 2 in that order, and an unknown opcode. The bench
checks, at every uncore edge of a window that starts once every packet has
had time to be taken, that ``unc_hint_valid`` is high and that
``unc_cfg_ready`` is low for an offered packet, and that at least one packet
was held back (``G`` record). The channel is then released. The bench checks
the nine hint words and 19 status words in order with none lost or
duplicated, and that every packet is taken. Afterwards region 189 is hinted
at count 2, region 180 counts from zero again and is hinted at its second
violation, and region 182, still hinted, gives no word. So the dropped hint
left its region unhinted, the clear was carried out, and the last threshold
sent is the one in force.

Protocol checker
~~~~~~~~~~~~~~~~

The checker follows the core's side of the interface at every edge: load
and store addresses once each, on the port of their slot and inside their
windows, with the store's ``sta_ssid`` equal to its prediction; commits no
earlier than four edges after issue and seven after the region's last store
address, never past an unanswered rollback; every rollback answered by a
flush; tags distinct within a bundle, within 512 of the oldest in flight,
and every tag younger than every tag of earlier regions. A new region ID or
a flush starts a region at the ports, so two adjacent regions with one ID
are checked as one. A commit must free a run of bundles from the oldest and
a flush a run up to the youngest, in issue order.

Runs
----

The twelve runs of sign-off take 1.8 s of simulation together in Verilator
(sign-off run ``build/so-bench``). ``fifofull`` runs in ``make bench`` and
``make bench-verilator`` only, because the sign-off bench takes at most
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - run (``case=``)
     - what it checks
     - specification, review
   * - ``smoke``
     - a few regions, one violation, a trained prediction, a status word
     - normal operation
   * - ``random_1``, ``random_2``
     - 200 random regions each, 70% of them hoisted, with violations,
       waits, commits, flushes and a dense phase on four words
     - prediction, load queue, violation pipeline, R9
   * - ``workload``
     - one bundle offered every cycle with the load queue kept nearly full,
       70% hoisted; the throughput and latency figures
     - R3
   * - ``violations``
     - two rollbacks and two flushes under suppression, the oldest
       violator, commit at exactly s + 7, training after a flush one edge
       behind the rollback, the same-edge entry sweep, ten back-to-back
       rollbacks filling the count queue, then 40 hoisted regions on three
       words
     - suppression, training and counting, R2, R3, R5, R9, C6
   * - ``lqfull``
     - a region of ``LQ_DEPTH`` - 2 loads into a full queue, two-load bundles
       into a nearly full one, a commit that frees and a flush that empties
       the whole queue
     - issue, R8
   * - ``flush``
     - a surviving store at every stage against a flushed load, re-issue at
       the flush edge and one edge after it
     - commit and flush, R4, S1, C2, C3
   * - ``predict``
     - the store address at each edge from the load's issue to its
       prediction, a load rerun until its region is hinted, the enables,
       every store set through both store slots, and every set's loads
       after stores of the same entry in another group of eight
     - last-store table, S4
   * - ``config``
     - threshold, clear-region, both sweeps with dropped training and
       counts, status packets against a stopped hint channel, a saturated
       count
     - configuration, sweeps, uncore link
   * - ``fifofull``
     - both uncore FIFOs full with the far side stalled, a hint dropped by
       the full hint FIFO, then the drain (see "Uncore FIFOs")
     - training and counting, configuration, uncore link
   * - ``core_reset``, ``uncore_reset``
     - each reset alone in mid-traffic with hints pending and packets in
       flight, and near the other clock's edge
     - resets, R6, R7, S2, S3
   * - ``hoist``
     - the directed hoisting cases below, then 40 fully hoisted random
       regions
     - last-store table, violation pipeline, R1, M1, C4, C7

The directed cases of ``hoist``, each named in the expectation that the
generator checks on the model:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - name
     - case
   * - R1
     - load 11 in bundle n above its store 10 in bundle n + 1: no wait, a
       rollback, training, and the region rerun until its hint leaves
   * - R1 second form
     - the table names store 2 of the set, younger than load 1, so the load
       misses store 0 and is rolled back by it
   * - no replace
     - a store of a later bundle older than the table's entry leaves the
       entry, and a later load waits for the entry's store
   * - two own stores
     - two stores of the set in the load's bundle, both older than the load,
       the younger in slot 1 and then in slot 0
   * - example
     - the example of section "Last-store table" (table 17, stores 12 and 15,
       load 16) in both slot orders, then a later load that waits for 17
   * - wait by age
     - the table's store is younger than the bundle's own store and older
       than the load
   * - update into an invalidated entry
     - store 15 issued first, its address sampled the edge before store 12
       updates the table, so 12 takes the entry; at one set of each group of
       eight and through both store slots
   * - H1
     - two stores sampled at consecutive edges hit one load: exactly one
       rollback, with the second store on the same port, on the other port,
       and hitting a younger load of the same region
   * - C4
     - the second store hits a load nearer the head (a hoisted younger load
       first, or an older region): a second rollback
   * - C7
     - the flush comes while stores of the flushed region are in bundles
       f - 3 to f - 1; the re-issued load, hoisted above them, waits for none

Depth runs
~~~~~~~~~~

``make bench-depth`` runs the ten directed cases at ``LQ_DEPTH`` 32, 76 and
96 (``mdp_depth_tb``, outside sign-off). By the estimate of the run record
*Load-queue depth*, 76 is the depth whose placed design would come nearest
80,000 cells. All 30 runs pass. The generator writes every directed case at every even depth from 32
to 96, but the bench runs only these three.

Corrupted cases
~~~~~~~~~~~~~~~

``make bench-bad`` runs copies of two cases with one fault each, which must
fail:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - fault
   * - ``smoke_bad_output``
     - a wrong expected ``prd_st_ssid``
   * - ``smoke_bad_commit``
     - a commit three edges early, which the protocol checker must flag (R2)
   * - ``fifofull_bad_hint``
     - the fifth of the nine held hint words is wrong
   * - ``fifofull_bad_ready``
     - the full window starts with the first held packet, before the
       configuration FIFO can be full

All four fail as required, each with a ``MISMATCH`` line. The check that a
packet was held back in the window was seen to fail on a copy of
``fifofull`` whose window lies before the packets are offered. That copy is
not kept.

Netlist runs
------------

Both run in the simulator of the tools include, in four states, with cell
models that ``scripts/liberty_models.py`` writes into the build folder from
the kit's Liberty files, because the kit's Verilog covers only the RVT
cells. The SRAMs use the project's models.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - target
     - check
     - result
   * - ``make netlist-xcheck``
     - from unknown flops and memories, both resets for eight uncore
       cycles: no unknown ``iss_ready``, ``iss_ld_ready``, ``prd_*_valid``,
       ``prd_ld_wait``, ``rbk_valid``, ``unc_hint_valid`` or
       ``unc_cfg_ready`` from the third edge of reset on, and ``iss_ready``
       rising
     - synthesized and final netlist: pass, ``iss_ready`` 260 edges after
       the release
   * - ``make netlist-xcheck-bad``
     - the same on a copy with the core reset synchronizer cut from its pin
     - fails as required
   * - ``make netlist-scan``
     - ``test_mode`` and ``scan_en`` high, a pseudo-random pattern shifted
       through all 17 chains at once; each bit must reach ``scan_out`` after
       the chain's length, inverted once per flop
     - final netlist of the layout flow at ``LQ_DEPTH`` 72: pass, 16 chains
       of 541 or 542 flops and one of 217
   * - ``make netlist-scan-bad``
     - the same with the scan input of flop 300 of chain 5 tied low
     - fails as required (chain 5: 120 of 256 bits wrong)

The netlists are variables (``XCHECK_NETLIST``, by default the synthesized
one, and ``SCAN_NETLIST`` with the chain files in ``SCAN_CHAIN_DIR``, by
default the layout flow's final netlist and its stitching), so both runs are
repeated whenever the layout changes. The scan run reads the chain lengths
from the chain files, so a netlist and chain files of different layout runs
fail it. CI runs the X check and the scan run, and both failing cases, on the
final netlist of the flow it has just run; the figures above are from such
a run at ``LQ_DEPTH`` 72.

Layout checks of the project
----------------------------

Besides the sign-off command, the layout is held to targets that the
command does not measure by checks of our own. Each one fails on a
committed or generated bad input, which CI runs beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - check
     - bad input
   * - ``make check-floorplan``, ``make check-layout``
     - outline, notch, pin edges and layers, macro placement, routing layers,
       scan chains traced against the chain files, grid track share, SLVT
       share
     - a pin in the notch, a chain file out of order, a wire on M8, a dense
       grid, a high SLVT share
   * - ``make check-stack``
     - the seven-layer stack against the installed kit: only the layers
       above M7 and their vias removed
     - a copy with the M7 spacing widened
   * - ``make check-route``
     - the flow's report of the final layout on its own extraction: no
       unconstrained endpoint, unmatched constraint, illegal macro, open
       supply, unrouted net, router marker, slew violation or negative slack
       that ``signoff/pending`` does not list
     - a report with markers, slew violations, a hold miss and an unmatched
       constraint
   * - ``make check-ir``
     - static IR drop of the final layout at the specified SRAM load, at
       most 3% per rail
     - copies of the database with every second M6 strap removed, counted
       from the first strap (VDD fails) and from the second (VSS fails),
       and with every M6 strap removed
   * - ``make check-views``
     - the hand-off views read by a fresh session, timed in a small top, and
       held to the flat timing of the same layout; the notch free in the
       abstract, the GDS and the DEF, with cells placed and two nets routed
       across it in a second small top
     - an M8 pin, a shifted setup arc, a missing arc, a GDS with M8, a
       shifted input budget, the notch obstructed, no OVERLAP outline, an
       obstruction over the inner corner, a GDS shape and a DEF cell in the
       notch
   * - ``make check-eco-config``
     - the IR ECO's sign-off configuration (``signoff/mdp_eco.toml``) equals
       release 1.1's (``signoff/mdp.toml``) but for its layout files, its
       ``[frozen]`` table, its goals and its committed views, and its
       ``[frozen]`` table starts at release 1.1's DEF and keeps the netlist,
       base layers, pins and outline
     - a copy with one crossing's reason changed and ``base_layers`` dropped
       from ``[frozen]``, made at test time
   * - ``make eco-check-timing``
     - the ECO layout's worst setup slack at the slow corner and hold slack
       at every corner, in every mode, on the flow's extraction, against the
       ECO's goals of 60 and 8 ps
     - timing files with setup at 59.4 ps and hold at 7.9 ps
       (``tests/cases/timing_goals/``)
   * - ``make eco-check-ir``
     - static IR drop of the ECO layout at most 2.5% per rail, at the
       specified SRAM load and at the views' own load
     - none of its own: the judge is ``scripts/check_ir.py``, whose bad
       cases run in ``make check-ir-bad-case`` on the release 1.1 layout

The ECO layout also runs ``make eco-check-route``, ``make eco-check-layout``
and ``make eco-check-views``: the same scripts as the release 1.1 targets,
with the flow's folder set to ``build/eco``. Their bad cases run on release
1.1's build only.

Known weaknesses of ``scripts/check_floorplan.py``, found by probe inputs
and not fixed: it reads the layer of a routed wire only after ``LAYER`` or
``NEW``, so the first segment of a ``ROUTED``, ``FIXED`` or ``COVER``
statement, and the special nets, escape the "no layer above M7" rule; wire
lengths count only ``ROUTED`` and ``NEW`` segments, so a wire written as
``FIXED`` on M8 passes both layer rules; signal wire below the lowest
routing layer is printed as a figure and never fails; and chain files beyond
``chain_16`` are ignored. The views' GDS check flags only the layers that the
kit's layer map has and the seven-layer map lacks. The notch test places
only standard cells in the notch, not a macro the size of the tags, reads
the abstract only with OpenROAD, and does not check a placed cell's own
shapes against the abstract's obstructions.

Models
------

The Murphi models (*Murphi models of mdp*) check the ordering and replay
rules at the smallest sizes, with hoisting inside a region. Each of their
counterexamples has a directed case here: C1 and R2 in ``violations`` and
``smoke_bad_commit``, C2 and C3 in ``flush``, C4, C7 and M1 (H1) in
``hoist``, C5 (R5) in ``violations``, C6 in the entry sweep of
``violations``, and C8 (R8) in ``lqfull``.

The pipeline model also checks that a load is told to wait for the youngest
older store of its set that is in flight and was issued with it or before
it, within the limits the specification states, including the void wait.
Dropping the table read or the same-bundle bypass makes the check fail. It
also fails on the model as specified for a store that a younger store of its
set displaced from the last-store entry, a limit the specification states
only for stores removed by a flush in bundle f - 3. That counterexample is
kept as the model run ``pipeline_wait_on_displaced_store`` and has no bench
case.

Figures
-------

From ``case=workload`` in the sign-off run ``build/so-bench``:

=================================  =====
figure                             value
=================================  =====
bundles per cycle                  1.000
prediction latency (cycles)        5
rollback latency (cycles)          5
=================================  =====

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - sign-off run
     - result
     - left
   * - ``--only design,bench,coverage,mutants`` (``build/so-bench``)
     - lines 100 % (526 of 526), branches 100 % (204 of 204), mutants 30
       of 30, control 20 of 20
     -
   * - ``--only mutants --seed 2`` (``build/so-mut-seed2``)
     - 30 of 30, control 20 of 20
     -

Three mutants of the last-store table showed where the hoisting rules were
still thin, and each now has its own check: a store that replaces a
younger entry, a store refused an entry that is being invalidated (both
through every group of eight sets and both store slots in ``hoist``), and
an update that reaches a set of another group (``predict``). The bit-4
mutant of the tag difference in ``at_or_younger`` is caught as well.

Not covered
-----------

* Tag wrap-around is reached only by the long random and directed runs,
  not aimed at.
* The bench never offers a bundle while ``iss_ready`` is low except around
  resets.
* ``fifofull`` checks ``unc_cfg_ready`` only after every packet has had
  time to be taken, and prints how many were held back (15 of 24 in
  ``make bench-verilator``) without checking that number against the
  eight-packet depth of the configuration FIFO. A configuration side that
  takes all 24 packets fails the case.
* No case pushes a hint while the hint FIFO may have just filled or
  drained, because the full flag may lag, so the exact point at which hints
  start to drop is not checked.
* The sign-off bench runs twelve cases and leaves out ``fifofull``.
* A load that comes after a store displaced from its last-store entry waits
  for no store (model run ``pipeline_wait_on_displaced_store``). The
  specification states this limit under "Last-store table", and no bench
  case aims at it.
* The model treats the crossing delays as unknown, so no case checks an
  exact crossing delay, and a count or hint decided while the link may be
  closed is never checked.
* Invalidation of a last-store entry by a commit cannot act under the
  interface rules, because the store's own address invalidates the entry
  first. The RTL's logic for it is not observable.
* The store-set sweep drops a training write only well inside its 128 edges.
* The commit and flush checks see region boundaries only where the region
  ID changes or a flush starts a region.
* The IR ECO's layout runs the views' checks but not their bad cases, which
  run on release 1.1's build only; ``make eco-check-ir`` has no bad case of
  its own beyond those of ``scripts/check_ir.py`` on release 1.1's layout.
* The ECO stage counts the nets whose wires changed by comparing each net's
  wire shapes, and reads 1,343 as the sign-off command's frozen check does
  (1,341 signal nets and both supply nets). ``make eco-check-count`` holds
  that figure to a count made from the two DEFs, and its bad case runs in
  CI; the stage's own Tcl count is compared with it only on the real
  layout. The DEF count reads an explicit wire extension equal to the
  default, or a renamed non-default rule of the same widths, as a change
  where the stage does not, and stops as unreadable on a path that goes on
  after a via. None of these occurs in the ECO's layout.
* The ECO adds 1,218 markers net in stock rules that the sign-off command
  does not judge (signoff-07), most of them on the new straps' via stacks
  and arrays; they were counted by rule and placed by coordinate, but not
  read one by one.
* ``scripts/check_eco_config.py`` compares the two configurations as parsed
  TOML, so entries of a list in another order read as a difference, and a
  comment is never compared.
* The 1.2 GHz grade runs the bench and the netlist runs at its own period,
  with the same cases as the 1.067 GHz grade; it adds no case of its own.
  Its useful skew is judged by the timing checks only: no case aims at the
  three register groups that are clocked later.
* The stock DRC markers on the grade's added metal were counted by rule on
  the placed grid, in one window over the south band, with the front-end,
  M1 and V1 rules left out; the routed grade's GDS was read in three
  windows only. The counts are of flattened shapes and cannot be compared
  with the sign-off command's count.
