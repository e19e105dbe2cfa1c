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
(sign-off run ``build/so-bench``). ``fifofull``, ``oldest``,
``suppress_oldest`` and ``age_wrap`` run in ``make bench`` and ``make
bench-verilator`` only, because the sign-off bench takes at most twelve
runs.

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
   * - ``oldest``
     - a store overlaps a load hoisted into an earlier bundle and the older
       load of its region, across the tag wrap: the rollback names the
       older load, and training joins its PC
     - violation pipeline, D1
   * - ``suppress_oldest``
     - a store whose oldest violating load lies after the outstanding
       rollback's position and a younger one before it raises no rollback
     - suppression, A2
   * - ``age_wrap``
     - a group's lower position is allocated after its higher one, after
       the ring wraps, and holds the younger load: the rollback names the
       older one
     - load queue, A1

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
       first, or an older region): a second rollback, since suppression goes
       by position
   * - C7
     - the flush comes while stores of the flushed region are in bundles
       f - 3 to f - 1; the re-issued load, hoisted above them, waits for none

Depth runs
~~~~~~~~~~

``make bench-depth`` runs the ten directed cases at ``LQ_DEPTH`` 32, 76 and
96 (``mdp_depth_tb``, outside sign-off); ``oldest``, ``suppress_oldest`` and
``age_wrap`` run at 72 only. By the estimate of the run record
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
       base layers, pins and outline. Lists whose order means nothing to the
       sign-off command (the names of an ``[[allow]]`` entry, the from, to
       and modes lists of a crossing, the inserted ports) are compared as
       sets. The include list, the sdc files of a mode, a macro's model files
       and the entries of every array of tables keep their order, and the
       first LEF of ``[platform]`` must be the same in both.
     - ``make check-eco-config-bad-case``: a copy with one crossing's reason
       changed and ``base_layers`` dropped from ``[frozen]``, made at test
       time, and ``tests/cases/eco_config/changed.toml`` (a name dropped
       from an ``[[allow]]`` entry, a pattern added to a crossing's to list,
       the include files swapped, a cell LEF ahead of the technology LEF)
       must fail with four misses, each named. ``reordered.toml``, which
       gives ten of the lists that may be reordered in another order, must
       pass.
   * - ``make eco-check-timing``
     - the ECO layout's worst setup slack at the slow corner and hold slack
       at every corner, in every mode, on the flow's extraction, against the
       ECO's goals of 60 and 8 ps
     - timing files with setup at 59.4 ps and hold at 7.9 ps
       (``tests/cases/timing_goals/``)
   * - ``make eco-check-ir``
     - static IR drop of the ECO layout at most 2.5% per rail, at the
       specified SRAM load and at the views' own load
     - ``make eco-check-ir-bad-case``: the ECO layout without the ECO's
       own straps of one rail, taken by layer and centre line from the
       stage's metal report. That rail must fail at the views' load with a
       drop between 2.5% and 3%, while the other rail and the specified load
       pass. It runs once for VDD and once for VSS.

The ECO layout also runs ``make eco-check-route``, ``make eco-check-layout``
and ``make eco-check-views``, which are the same scripts as the release 1.1
targets with the flow's folder set to ``build/eco``. CI runs their bad cases
on release 1.1's build only. The views' bad cases also have a target on the
ECO layout (``make eco-check-views-bad-case``), which CI does not run.

The two status-and-clear layouts of release 1.4 run the same checks in
their own folders, ``build/clear/flow`` and ``build/clear/g1200/flow``
(``make clear-check-route``, ``make clear-1200-check-route`` and so on).
``make clear-check-timing`` and ``make clear-1200-check-timing`` hold setup
at the slow corner to 60 ps and 12 ps and hold at every corner to 8 ps. None
of these checks has a bad case on the status-and-clear layouts.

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

Release 1.4: status and clear
-----------------------------

Release 1.4 carries out the status and clear packet (opcode 0x08) as a
functional ECO on the final layouts of releases 1.2 and 1.3. Its function is
given in the *Buteo-MDP specification* under "Status and clear" and "Status
and clear against other events", and the *Design review* ("Release 1.4:
status and clear") names the test for each of its findings E1 to E4. The
released sources stay as they are. ``make clear-copy`` applies the patches
of ``eco/status_clear`` in order to a copy of ``rtl``, ``tb``,
``model/reference`` and the files of ``tests/cases`` under
``build/clear/src``, and we call that the copy below. The copy is simulated
and synthesized, and its netlists are the references of the two ECO layouts.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file in ``eco/status_clear``
     - contents
   * - ``rtl.patch``
     - the change of ``mdp_region``: 0x08 goes to the decode of the status
       packet, and at the edge that pushes its word each status counter
       restarts at 1 if its own event falls on that edge and at 0 otherwise
   * - ``model.patch``
     - the group sums of the reference model, the 0x08 packets of
       ``config``, ``core_reset`` and ``uncore_reset``, and the corrupted
       case ``config_bad_clear``
   * - ``tb.patch``
     - the ``Q`` and ``V`` records and the sum check of the bench
   * - ``cases.patch``
     - the event files that differ from the released ones, written by
       ``make clear-cases`` from the copy's generator
   * - ``mdp_region_tb.sv``
     - the module bench of ``mdp_region``, with its own model written from
       the specification
   * - ``restart_zero.patch``
     - applied after the others to a second copy, for the bad cases only,
       so that every counter restarts at 0

Sum check
~~~~~~~~~

The edge at which a 0x08 packet is carried out depends on the crossing
delay, which the model treats as open, so the model cannot say whether an
event near that edge goes into the packet's word or into the next one.
Unlike a status packet, a 0x08 allows counted events inside its window,
which runs from four edges before the packet is offered to the end of the
time that the packet may take to be taken and to cross. The model collects
the 0x08 words into groups. A group closes at the first word whose window
has passed without an event, because the counters have surely restarted
inside that window, after every event before it. The words of a group must
then add up, field by field, to the events counted since the previous group
closed.

The event file gives each run of consecutive 0x08 words of one group as a
``Q`` record, with the group and the least and most number of words, in its
place among the ``H`` records. It gives the sum of each group as a ``V``
record in the format of a status word. A run can be shorter than its most
because the word of a packet pending at a reset may never arrive. The bench
adds up the words as they arrive, checks the length of each run, and checks
the sum when the group's last run ends. It fails on a record it cannot
parse. The model refuses a case in which a counter may saturate within a
group, a reset drops only part of a group, an event is counted while a
pending packet may still lose it, or a status packet or a core reset comes
while a group is open.

The copy changes three cases and adds one corrupted case. The group sums
are those that ``make clear-bench`` printed
(``build/clear/bench/final/clear-bench.log``), as queue drops, dropped
training writes and violations.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - run (``case=``)
     - 0x08 packets
     - group sums
   * - ``config``
     - One is offered among ten back-to-back rollbacks into a full count
       queue while a store-set sweep drops their training writes and hints
       are off, so that events of every counter fall near its edge, and one
       more follows once all is quiet. The same is repeated with training
       off. A last one waits behind nine status words in the stopped hint
       channel while three violations are counted, so only the edge that
       pushes its word may restart the counters.
     - (2, 11, 302), (1, 0, 10), (0, 0, 3)
   * - ``core_reset``
     - One is pending when the mid-traffic reset asserts and one is offered
       at the eighth edge of that reset. One comes in the first cycle after
       each of the three resets, and one replaces the 0x06 that followed
       each reset near the uncore edge.
     - (0, 0, 16), (0, 0, 1), (0, 0, 1)
   * - ``uncore_reset``
     - One word waits behind a hint in the stopped channel and is dropped
       by the mid-traffic reset with its four violations (E3), and one packet
       is pending at that reset. After a further violation, the next group
       holds the two violations and the count-queue drop since the dropped
       word. A 0x08 replaces the 0x06 right after each reset near the core
       edge.
     - (1, 0, 2), (0, 0, 4), (0, 0, 0)
   * - ``config_bad_clear``
     - ``config`` with one group's sum a violation too high, which must fail
     -

Module bench
~~~~~~~~~~~~

``make clear-region-bench`` runs a bench of ``mdp_region`` alone, in
Verilator and in the simulator. It drives the unit's inputs edge by edge and
compares its pops, pushes and words with a model of its own. It checks that
a status packet still leaves the counters as they are and that 0x00 and 0x07
are still ignored. It puts an event of each counter on the edge before, on
and after the 0x08 edge, in three rotations, all three on it, all three
beside it and none near it. It loads every counter through its own events to
65,534, and to 65,535 after 65,537 events, and carries out a 0x08 there with
and without an event of each counter on its edge. It also carries out a 0x08
next to a hint push, into a full hint FIFO, next to a hint that the full
FIFO drops, and at the edge at which the link close starts the region sweep
and at the edge after. This is the only check of the exact split between two
words and of saturation.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - target
     - check
     - bad case
   * - ``make clear-cases``, ``make clear-cases-check``
     - ``clear-cases`` runs the copy's generator over the released cases and
       writes ``cases.patch``. ``clear-cases-check`` runs it again and holds
       the copy's cases to its output, and to the released cases except
       ``config``, ``core_reset``, ``uncore_reset`` and
       ``config_bad_clear``, each of which must differ
     - ``make clear-cases-check-bad``: a stale last line in the copy's
       ``config``, and ``smoke`` changed in the copy and in the generator's
       output alike
   * - ``make clear-bench``
     - the copy's bench and cases in Verilator, all 13 runs; the twelve runs
       of sign-off must take less than the sign-off bench's 40 s together
     - ``make clear-bench-bad``: the four released corrupted cases and
       ``config_bad_clear``, each of which must fail with a ``MISMATCH``
   * - ``make clear-bench-sim``
     - the same 13 runs in the simulator, from inside the copy
     - none of its own; the corrupted cases run in Verilator only
   * - ``make clear-bench-restart-zero``
     - a bad case of the sum check: the copy's ``config`` on RTL whose
       counters restart at 0 must fail on its sums
     -
   * - ``make clear-released-rtl``
     - the released bench and cases, all 13 runs, on the copy's RTL: 0x08
       changes nothing that the released cases send
     - none of its own (``make bench-bad`` holds the released bench)
   * - ``make clear-region-bench``
     - the module bench above, in both simulators
     - ``make clear-region-bench-bad``: RTL whose counters restart at 0 must
       fail in both, and the first failing check is named
   * - ``make clear-released-cases CLEAR_NETLIST=...``
     - the released bench, cases and twelve sign-off runs on a netlist, in
       the simulator with the cell models of the netlist runs (E1). The
       sign-off targets of the ECO layouts run it on their own netlist
     - ``make clear-released-cases-bad``: the netlist with the D input of
       ``u_violation.rbk_valid`` tied low, on which ``smoke`` must fail
   * - ``make clear-netlist-cases CLEAR_NETLIST=...``
     - the copy's bench and its three changed cases on a netlist, for the
       function of 0x08 at gate level
     - ``make clear-netlist-cases-bad``: the same on release 1.2's final
       netlist (``CLEAR_RELEASED_NETLIST``), which ignores 0x08, where each
       case must fail
   * - ``make clear-equivalence``, ``make clear-1200-equivalence``
     - each ECO layout's final netlist is equivalent to the copy, through
       the stages of the copy's synthesis at that grade
     - ``make clear-equivalence-bad``: the 1.2 GHz ECO netlist against the
       released RTL must be found not equivalent
   * - ``make grade-equivalence``
     - the 1.2 GHz grade's final netlist (release 1.3) is equivalent to the
       released RTL
     - none of its own; ``clear-equivalence-bad`` takes the same released
       RTL and synthesis stages against the ECO netlist
   * - ``make clear-check-config``
     - ``signoff/mdp_clear.toml`` equals release 1.2's configuration and
       ``signoff/mdp_1200_clear.toml`` release 1.3's but for their own
       parts, and each ``[frozen]`` table starts at its release's final DEF
       and keeps placement, clock tree, pins, pin order and outline
     - none of its own; the script's bad cases run in
       ``make check-eco-config-bad-case``

Results
~~~~~~~

The results below are from the logs in ``build/clear/bench/final/``, each
of which holds the output of one make target.

.. list-table::
   :header-rows: 1
   :widths: 26 26 30 18

   * - target
     - run on
     - result
     - log
   * - ``clear-cases-check``
     - the copy
     - 30 files compared, the four expected ones changed by the ECO
     - ``clear-cases-check.log``
   * - ``clear-cases-check-bad``
     - two corrupted copies
     - both fail, ``config`` as differing from the generator's output and
       ``smoke`` as changed by the ECO
     - ``clear-cases-check-bad.log``
   * - ``clear-bench``
     - the copy, Verilator
     - 13 of 13 pass, the twelve sign-off runs in 2.54 s of 40 s
     - ``clear-bench.log``
   * - ``clear-bench-sim``
     - the copy, simulator
     - 13 of 13 pass
     - ``clear-bench-sim.log``
   * - ``clear-bench-bad``
     - the copy, Verilator
     - all five fail with a ``MISMATCH``; in ``config_bad_clear`` group 0
       adds up to 2, 11, 302 against an expected 2, 11, 303
     - ``clear-bench-bad.log``
   * - ``clear-bench-restart-zero``
     - the second copy
     - ``config`` fails on the sums of groups 0 and 1
     - ``clear-bench-restart-zero.log``
   * - ``clear-released-rtl``
     - the copy's RTL
     - 13 of 13 pass
     - ``clear-released-rtl.log``
   * - ``clear-region-bench``
     - the copy's ``mdp_region``
     - pass in both simulators, 262,288 checks over 266,789 edges
     - ``clear-region-bench.log``
   * - ``clear-region-bench-bad``
     - the second copy's ``mdp_region``
     - 28 failures in both, the first in "events near the status and clear
       edge, queue drop before, training drop on, violation after"
     - ``clear-region-bench-bad.log``
   * - ``clear-released-cases``
     - an earlier 1.2 GHz ECO netlist, at 0.8333 ns
     - 12 of 12 pass
     - ``clear-released-cases_87ea57.log``
   * - ``clear-released-cases-bad``
     - release 1.2's final netlist with the fault
     - ``smoke`` fails, ``rbk_valid`` expected 1 and seen 0 at cycle 15
     - ``clear-released-cases-bad_e4b570.log``
   * - ``clear-netlist-cases``
     - the copy's synthesized netlist at 1.067 GHz, at 0.9372 ns
     - 3 of 3 pass, with the group sums of the RTL
     - ``clear-netlist-cases_27a00c.log``
   * - ``clear-netlist-cases``
     - an earlier 1.2 GHz ECO netlist, at 0.8333 ns
     - 3 of 3 pass, with the group sums of the RTL
     - ``clear-netlist-cases_2a67d2.log``
   * - ``clear-netlist-cases-bad``
     - release 1.2's final netlist
     - all three fail on a run or a sum of 0x08 words
     - ``clear-netlist-cases-bad_256b47.log``

The runs above on an earlier 1.2 GHz ECO netlist were repeated on the final
netlists of both ECO layouts (commit ``dfe58eb``), with these results:

.. list-table::
   :header-rows: 1

   * - target
     - ``build/clear/flow``
     - ``build/clear/g1200/flow``
   * - ``clear-released-cases`` (12 runs)
     - 12 of 12 pass (201 s)
     - 12 of 12 pass (252 s, in ``make signoff-1200-clear``)
   * - ``clear-netlist-cases`` (3 runs)
     - 3 of 3 pass
     - 3 of 3 pass
   * - ``clear-equivalence``, ``clear-1200-equivalence``
     - equivalent
     - equivalent
   * - ``clear-netlist-xcheck``, ``clear-netlist-scan``
     - pass, 17 chains
     - pass, in ``make signoff-1200-clear``

The copy's cases on the ECO netlists were run on the netlist before the
last change of the layout ECO (the names of its new nets), which changes no
cell or connection. The copy's sign-off groups (lock, design, bench,
coverage, mutants) pass in both configurations in CI (ci-02).

Not covered
-----------

* Tag wrap-around is reached only by the long random and directed runs,
  not aimed at.
* The bench never offers a bundle while ``iss_ready`` is low except around
  resets.
* ``fifofull`` checks ``unc_cfg_ready`` only after every packet has had
  time to be taken, and prints how many were held back (15 of 24 in
  ``make bench-verilator``) without checking that number against the
  nine-packet depth of the configuration path. A configuration side that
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
* The 1.2 GHz grade runs the bench and the netlist runs at its own period,
  with the same cases as the 1.067 GHz grade; it adds no case of its own.
  Its useful skew is judged by the timing checks only: no case aims at the
  two register groups that are clocked later.
* The stock DRC markers on the grade's added metal were counted by rule on
  the placed grid, in one window over the south band, with the front-end,
  M1 and V1 rules left out; the routed grade's GDS was read in three
  windows only. The counts are of flattened shapes and cannot be compared
  with the sign-off command's count.
* The sum check of the copy's bench cannot see which of two words an event
  lands in, an event moved to the wrong side of the restart edge, errors
  that cancel within one group, or saturation. Every count in the cases is
  far below 65,535. Only the module bench checks the exact split and
  saturation, and it runs on the RTL only, against its own model written
  from the specification. Its count-queue drops at high counts come only
  from region sweeps, never from a full count queue.
* Whether a 0x08 in ``config`` lands on an edge with events depends on the
  phases of the core and uncore clocks. At 0.8333 ns it is carried out one
  edge later than at 0.9372 ns, after the count-queue drop, so only
  violations and dropped training writes remain on its edge. Both
  count-queue drops of group 0 are then in its first word, where at
  0.9372 ns the two words hold one each (the ``config.log`` files of the two
  ``clear-netlist-cases`` runs in ``build/clear/bench/netlist/``). Nothing in
  the case checks that the coincidence happens.
* Two outcomes of the specification's table are not reached at system
  level: a pending 0x08 carried out before the link closes with its word
  dropped, and a 0x08 carried out at the edge at which the core side closes
  (the second form of E3). The module bench checks only the region unit's
  side of a 0x08 at the link-close edge.
* The generator holds issue for 8 edges after the mid-traffic core reset in
  ``core_reset``, so that no hint falls inside the windows of the pending
  packets. The model's window for a packet offered again after a core reset
  assumes that the link reopens within 64 edges.
* In the copy's cases the first status packet after every reset is a 0x08.
  Each core reset has a 0x08 in its first cycle after it, the 0x06 after
  each core reset near the uncore edge became 0x08, and so did the packet
  right after each uncore reset near the core edge. A 0x06 right after an
  uncore reset runs only in the released cases. The mid-traffic uncore reset
  has no 0x08 in its first cycle after it.
* The depth cases (``LQ_DEPTH`` 32, 76 and 96) are neither patched nor run
  for the copy, because the copy holds the files of ``tests/cases`` and not
  its folders.
* The bench takes at most 64 status-and-clear groups per case.
* The IR ECO of release 1.2 and the status-and-clear layout ECO are no
  longer built (README, "Releases"), so their own checks and bad cases run
  only at the commit that the README names.
* Suppression goes by queue position while the select goes by tag, so a
  violation of a load before Q in Q's own region raises a second rollback of
  that region (``violations`` at ``LQ_DEPTH`` 76 has one). The bench checks
  the rule as specified; no check asks for one rollback per region.
* ``make reopen-bench`` models no setup window, metastability or clock skew,
  and delays the four bits of the hint write pointer together, so a mixed
  capture of a pointer change is never seen; the 65 ps added to the pointer
  path stand in for the skew. It runs the fixed clock periods of the
  1.067 GHz grade only, the hint FIFO under ``rst_core_n`` only, and the
  pointer at 5 only. At the interface's 7.6 ns reset width the released RTL
  clears its pointers inside its own reset and raises up two edges later,
  so only resets shorter than that (which the specification allows) show its
  fault. The configuration FIFO and ``rst_uncore_n`` are not run in it.
* A closed side clears its pointers once its synchronized copy of the other
  side's open flag reads 0, and that copy lags the other side's opening by
  up to two edges; a reset inside that lag clears a pointer that the other
  side may still read (design review, A3). No test aims at it.
* The feed-current table of ``make integration-figures`` takes each rail's
  power from the IR solver's total, which it prints to three digits, so its
  1% agreement check against the sum over the feed points also absorbs that
  rounding (up to 0.5%).
* The clock slew at the registers is judged only by the sign-off command.
  ``make clock-slew`` reports the worst pins at the typical corner on the
  flow's extraction and sets no limit, and the flow's repairs see clock
  slew only against the Liberty limits at the slow and fast corners.
