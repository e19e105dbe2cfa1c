Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below has
its failing case, its severity, the fix now in the specification and
floorplan, and the test or run in this repository that covers it. A second
reading of the plan added cases S1 to S4, and the Murphi models and the
layout added M1 and F1. Bench runs are named by their plusargs (for example
``case=flush``); model runs are the targets of ``make model``; layout runs
are the records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - R1
     - serious
     - A load (tag 11) hoisted into bundle n above its store (tag 10) in
       bundle n + 1 reads the last-store table before the store writes it, so
       it never waits and the same rollback repeats on every run of the
       region. With one entry per set the table can also name a younger
       store and miss an older one.
     - No change to the scheme. The specification states both limits; the
       checker catches the hoist, training joins the two PCs, and the
       region's count leads to a retranslation hint.
     - ``case=hoist``: load 11 in bundle n above store 10 in bundle n + 1,
       re-run until the region's hint leaves, and the second form (the
       table names the younger store). Models ``messages`` and ``pipeline``
       issue the instructions of a region in any order.
   * - R2
     - serious
     - A commit of region R sent at t + 4 or t + 5, after its last store
       address at t, frees a load whose rollback the core samples at t + 5.
     - Interface rule: the commit is sampled no earlier than s + 7. The
       bench's protocol checker asserts it.
     - Model run ``messages_commit_before_s7``. ``case=violations`` commits
       at exactly s + 7; the corrupted case ``smoke_bad_commit`` must fail the
       protocol checker.
   * - R3
     - serious
     - The region ID lives in a regfile and cannot reach the rollback pins in
       5 cycles, and the flush that follows a rollback cancelled the pending
       PC read, so nothing was trained.
     - The rollback carries tags only and the core finds the region from the
       load tag. PC and region are read after the report, and a flush never
       cancels training or counting.
     - ``case=workload`` prints ``rollback_latency_cycles`` 5.
       ``case=violations`` flushes one edge after a rollback and then sees the
       trained set in the re-issued region's predictions.
   * - R4
     - serious
     - A flush kills by tag, and the re-issued region re-uses the tags, so a
       bundle taken at the flush edge or one edge later was killed with the
       old work and its loads were never checked.
     - A flush removes only work received before its edge. The pipelines
       apply it at the next edge, to every stage but P0.
     - ``case=flush``: re-issued bundles at the flush edge and one edge later,
       each hit by an older store. Model run ``messages_flush_kills_same_edge``.
   * - R5
     - minor
     - Rollbacks at 160 and then 120 are outstanding, a flush for 150 lifts
       suppression, and a violation in flight at 130 raises a third rollback.
     - Suppression holds until a flush removes the entry at the oldest
       outstanding rollback position.
     - ``case=violations`` (two rollbacks and two flushes). Model runs
       ``messages_suppress_until_any_flush`` and ``messages_suppress_all``.
   * - R6
     - serious
     - An uncore reset alone cleared one FIFO pointer while the other stayed,
       so the core replayed stale packets and hints.
     - Each FIFO side clears its own pointers only while the other side is
       seen closed, by a handshake of up and open flags.
     - ``case=core_reset`` and ``case=uncore_reset``: each reset alone in
       mid-traffic with hints pending and packets in flight.
   * - R7
     - serious
     - With synchronous resets, ``iss_ready`` was still high at the edge after
       ``rst_core_n`` fell, and the bundle was lost. An SDFH reset
       synchronizer has no asynchronous clear.
     - The ready and valid outputs are gated by the asynchronously asserted
       synchronized reset of their own domain; the reset synchronizers stay
       DFFASRHQN and outside the chains.
     - ``case=core_reset`` and ``case=uncore_reset`` assert each reset 0.1 ns
       after an edge under traffic. The equivalence check in CI runs after
       the scan swap.
   * - R8
     - serious
     - With LQ_DEPTH 32 and a region of 31 loads, ``iss_ready`` fell with one
       entry free and the region's last store-only bundle was refused.
     - ``iss_ready`` for any bundle and ``iss_ld_ready`` for bundles with
       loads, counting the bundle taken at the same edge; regions hold at
       most LQ_DEPTH - 2 loads.
     - ``case=lqfull`` at LQ_DEPTH 72, and at 32 and 96 in
       ``make bench-depth``. Model runs ``messages_region_of_depth`` (fails as
       expected) and ``messages_region_of_depth_minus_1``.
   * - R9
     - serious
     - A tag-age tree over 80 entries does not fit the two stages before the
       rollback flops.
     - First fixed by a select by queue position, which named a load of the
       right region but not always the oldest violator (D1 below). The
       select now takes the oldest match of each of four age groups from an
       age matrix in V2, and the oldest of the four winners by tag compares
       in V3.
     - ``case=violations`` (violators in two regions and two in one),
       ``case=oldest``. Placed timing of the select in the path classes of
       each grade's flow.
   * - R10
     - serious
     - Four SSIT pairs with 6 um channels filled the west leg and left no
       rows for their multiplexers and hold buffers.
     - Units of two mirrored macros around an 18 um rowed channel, on the
       south edge of the lower leg and the north edge of the west leg.
     - Runs place-01 to place-04; ``make check-floorplan`` (channels, rows,
       macro orientation).
   * - R11
     - serious
     - Sized on synthesized area, the die would start placement at 61% once
       the flops became scan flops.
     - Utilization is counted at the start of global placement with scan
       flops and taps; W is computed from the netlist.
     - ``make check-floorplan`` (utilization over the L); run place-04.
   * - R12
     - minor
     - The issue and prediction pins had only 41 um of west edge facing rows.
     - The new floorplan gives the west edge about 85 um of rows, and the
       scan pins join its north end.
     - ``make check-floorplan`` (pins per edge, no pin in the notch).
   * - S1
     - serious
     - A store that survives a flush keeps a match on a load of the flushed
       region, and reports it against the re-issued load, which re-uses the
       entry and the tag.
     - At the flush, match bits of removed entries are cleared in V1 and
       candidates naming a removed load are dropped at V2, V3 and V4.
     - ``case=flush`` (store tag 20 against a load of the flushed region at
       every stage). Model runs ``messages_no_match_clear`` and
       ``pipeline_no_match_clear``.
   * - S2
     - serious
     - An uncore reset drops a pending hint while the region stays hinted, so
       the region rolls back forever and is never hinted again.
     - When the core side sees the link close it sweeps the region table,
       so every region counts from zero and can be hinted again.
     - ``case=uncore_reset``: a region hinted before the reset is hinted a
       second time after it.
   * - S3
     - serious
     - Each reset asserted asynchronously into the other, running domain,
       resetting live FIFO pointer flops at different edges.
     - No flop of a running domain is reset from the other domain. The other
       reset crosses as a plain synchronized bit and closes the link
       through the handshake; the link closes within three edges of the
       running clock.
     - ``case=core_reset`` and ``case=uncore_reset``, each with a reset near
       the other clock's edge and an empty configuration FIFO. The sign-off
       crossing check judges the structure.
   * - S4
     - serious
     - A load was told to wait for a store whose address had already been
       sent, and a core that wakes loads on the store's address would hold it
       forever.
     - The interface makes such a wait void: it ends at once when the named
       store's address was sampled at or before the prediction's edge.
     - ``case=predict``: the store address at each edge from the load's issue
       to its prediction.
   * - M1
     - serious
     - Suppression set only when the rollback flops are written let two
       stores sampled at consecutive edges both roll back the same load.
     - A candidate sets suppression at the edge it enters V3.
     - ``case=hoist``: two stores at consecutive edges on one port, on both
       ports, and naming a younger load of the same region, each giving one
       rollback. Model runs ``messages_suppress_set_at_v4`` and
       ``pipeline_suppress_set_at_v4``.
   * - F1
     - minor
     - The load-queue regfile unit hung from the notch's lower edge overlaps
       the store-set row at this W, and hung east of it pinched every
       horizontal route of the lower leg.
     - The unit stands on the south edge in line with the store-set table.
     - Run place-02 (overflow 22,779 against 12,078 tracks).

1.2 GHz grade
-------------

The plan of the 1.2 GHz grade (``mdp_1200``) had one review against the
budgets before any work on it, by a reader who had no part in the plan. The
scaled port budgets, the port-register skew (10.4 ps against 41.7 ps), hold
at FF, scan shift and the 28% SLVT share were recomputed and found within
budget; those are readings, not runs. The four findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - G1
     - serious
     - Every class of path was budgeted against 805 ps, the period less the
       uncertainty. With clock to output, setup, OCV and skew taken off as
       the stage budget of the 1.067 GHz grade does, a register-to-register
       stage at 833.3 ps has 658 ps, into an SRAM 628 ps, after the store-set
       read with its bank and byte multiplexers 495 ps, inside from
       ``sta_*`` 362 ps and to ``rbk_*`` 270 ps. The worst released path
       (into ``u_lq.removed_q``, +66.2 ps at 937.2 ps) then misses by about
       38 ps, where against 805 ps it looked 109 ps clear.
     - Each class is budgeted as the stage budget is, at 833.3 ps, and
       judged by its slack. A class closes unchanged only with at least
       103.9 ps of released slack ("Timing constraints of mdp", "Logic per
       stage").
     - Worst path of each class, placed and routed, in the grade's run
       records (``make grade-path-classes-placed``,
       ``make grade-path-classes-final``); sign-off's slack check of
       ``mdp_1200``.
   * - G2
     - serious
     - The outline is sized from the synthesized netlist at 58%. If
       synthesis at 833 ps adds 80 um2 (1.1%), W rounds up from 250.56 to
       251.64 um, the die grows to 32,481 um2, over the 32,207 um2 limit,
       and the pins move; pinning W instead fails the floorplan check.
     - The grade takes the 1.067 GHz grade's core width, outline and pin
       places, sized from that grade's netlist, and its floorplan check
       compares against them. Its own starting utilization is recorded as a
       figure.
     - ``make grade-check-floorplan``; the frozen check of ``mdp_1200``
       (pins, pin order and outline against release 1.1's final layout).
   * - G3
     - serious
     - Power rises by about 1.12 at 1.2 GHz. Release 1.2's metal then reads
       VDD about 2.56% in the sign-off command and 2.72% in the own check,
       over the 2.5% that release 1.2 left to the block. One more 0.544 um M7
       strap takes M7's densest window from 24.0% to about 26%.
     - Goal ``ir_drop_pct`` at most 2.5, as release 1.2, and the own check
       held to the same at both loads. Supply metal is added on M5 and M6
       only.
     - The command's ir check of ``mdp_1200``; ``make grade-check-ir``;
       ``make grade-check-layout`` (grid share and densest windows).
   * - G4
     - serious
     - The crossing bound stayed at the ceiling of 0.937 ns, written as a
       literal in the shared constraints. A grade that reused them would
       pass sign-off while a Gray pointer stepping every 833.3 ps, with bit
       paths of 900 and 50 ps, is sampled as a pointer two ahead.
     - The shared constraints take the core period, the budgets and the
       bound from ``constraints/mdp_grade.sdc``, so the 1.067 GHz grade's
       constraints stay as they were. Goals ``max_delays_ns`` and
       ``period_clk_core_ns`` at most 0.8333 in the grade's configuration.
     - The sdc check and the goals in the report of ``mdp_1200``; the
       1.067 GHz grade's stand-alone constraints (``views/mdp_*.sdc``) are
       rebuilt byte for byte.

Release 1.4: status and clear
-----------------------------

The plan of release 1.4, the status and clear packet as a functional ECO on
the layouts of releases 1.2 and 1.3, was read in review before any work on
it, and the review found the four cases below. The function is in the
specification ("Status and clear" and "Status and clear against other
events"). The released sources stay as they are, and the 0x08 checks run on
a patched copy of the RTL, bench, model and cases. Bench runs of that copy
are named by their plusargs, and the other tests by their make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - E1
     - serious
     - The released cases send 14 packets with opcode 0x07 and expect them
       to be ignored. ``config`` sends one at edge 587 and expects no word,
       and ``uncore_reset`` sends one that must change nothing. A status and
       clear packet on 0x07 would send a word and restart the counters
       there, so the released cases would fail on the ECO netlists. The
       sign-off bench is at its twelve runs, so no run can be added for the
       new packet.
     - The packet takes opcode 0x08, which no released case sends, and
       0x00, 0x07 and every other unlisted opcode stay ignored. The 0x08
       checks go into the copy's ``config``, ``core_reset`` and
       ``uncore_reset`` runs.
     - The locked bench's released cases on both ECO netlists
       (``make clear-released-cases``); the bench checks of the two ECO
       configurations on the patched copy.
   * - E2
     - serious
     - The reference model opens a 48-edge window around each status packet
       in which a rollback is a model error, so no generated case puts a
       counted event on the packet's edge, and 65,535 events cannot be
       reached in a sign-off run. A copy that restarts every counter at 0,
       or a netlist that takes the event as D[0] xor Q[0], passes every run.
     - A module bench of ``mdp_region``, outside sign-off, drives an event
       of each counter at the packet's edge and at the edges either side,
       each counter at 65,534 and 65,535 with and without an event, and a
       hint push and a full hint FIFO at that edge. It must fail on a copy
       that restarts at 0. The model checks status and clear words by
       their sum against its totals, with events allowed inside the window,
       and ``config`` sends a 0x08 across back-to-back rollbacks into a full
       count queue during a store-set sweep.
     - ``make clear-region-bench`` and its bad case
       ``make clear-region-bench-bad``; the copy's ``case=config`` with the
       sum check.
   * - E3
     - serious
     - With the hint channel stopped and 10 violations counted, a status
       and clear packet carried out at edge E pushes its word and restarts
       the counters. ``rst_uncore_n`` asserts at E + 3, and the link closes
       and drops the word. The same happens to a packet carried out at the
       edge at which the core side closes. Those counts are in no word.
     - None in the design, because the ECO adds no register to keep the
       counts. The specification names a word that a reset of either domain
       drops before it moves as an exception to the rule of one word per
       event, with its counts lost.
     - The copy's ``case=uncore_reset``: a 0x08 with the hint channel
       stopped before the reset, and a 0x08 after the link reopens with a
       known number of violations between them. The copy's
       ``case=core_reset`` and ``case=uncore_reset``: each reset alone in
       mid-traffic with a 0x08 pending, and a 0x08 in the first cycle after
       each reset ends.
   * - E4
     - minor
     - An ECO with only the 0x08 decode and the counter restart would take
       the packet from the configuration FIFO at its first edge, as an
       ignored opcode, and never push a word, because the hint FIFO takes a
       status word only for a status packet. Both missing terms drive
       clock-gate enables (the configuration FIFO's output register and the
       hint FIFO's entries) and start at the region RAM read. On the 1.2 GHz
       grade's layout hold is 0.9 ps above its 8 ps goal and setup 5 ps
       above its 12 ps goal (+8.9 and +17.4 ps in signoff-09).
     - The layout ECO presents 0x08 to the released decode of 0x06, so the
       wait term of the configuration FIFO's pop and the status term of the
       hint push are the released ones and gain no gate on their paths from
       the region RAM read. The new cells are the 0x08 decode, from the
       opcode bits of the configuration FIFO's output register, and the
       restart gating of the D inputs of the 48 counter flops.
     - Path report of the new paths at the ECO's placement; the sign-off
       slack checks of both ECO layouts.

Oldest-violator select and link reopen order
--------------------------------------------

Two faults of the layouts of releases 1.1 to 1.3 (D1, D2) were mended in
the RTL and laid out again in both grades. The plan of the mend was read in
review before its layout by a reader who had no part in it, with the
requirements, the specification and the RTL. The review found no serious
fault and the cases A1 to A4. Bench runs are named by their plusargs, and
the other tests by their make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
   * - D1
     - serious
     - A store (tag T+1) overlaps a load T+3 hoisted into an earlier bundle
       and the older load T+2 of the same region. The position select names
       T+3, so T+2 stays untrained and rolls back again.
     - Age groups by position modulo 4 with an age matrix each, written at
       the edge after allocation; V2 takes each group's oldest match over
       both ports, V3 the oldest of the four winners by tag, within the same
       five edges. Suppression stays by position.
     - ``case=oldest`` passes and fails on the released RTL. Model runs
       ``messages_first_in_queue`` and ``pipeline_first_in_queue`` fail as
       expected.
   * - D2
     - serious
     - After a core reset the core side raised up one edge after clearing
       its hint write pointer, and the crossing constraints bound the
       pointer and the flag alike at one period without clock skew, so the
       uncore side could open against the old pointer and send stale words.
     - Up rises two edges of the side's own clock after its pointers read
       zero, on both sides of the link.
     - ``make reopen-bench`` (no stale word in 2,000 trials) and ``make
       reopen-bench-released`` (stale words in 51 of 1,000 trials with the
       released RTL).
   * - A1
     - minor
     - With groups of consecutive positions a pair is written in reverse
       order of allocation only when the ring wraps inside a group, with 56
       or more loads in flight, so no run at depth 72 checks that write.
     - Groups by position modulo 4, which also halve the age compares.
       The reverse write then happens at every wrap of the ring.
     - ``case=age_wrap``, ``case=random_1`` and ``case=lqfull`` fail on a
       copy without the reverse write.
   * - A2
     - minor
     - No case checks that suppression judges only the oldest match: a
       store whose oldest violating load lies after Q and a younger one
       before Q raises no rollback.
     - A directed case.
     - ``case=suppress_oldest``.
   * - A3
     - minor
     - A closed side clears its pointers as soon as its synchronized copy
       of the other side's open flag reads 0, and that copy can lag the
       other side's opening by two edges. A core reset asserted inside that
       lag, after a push, clears the hint write pointer while the uncore
       side is still open, with a margin of tens of ps against the
       reset's crossing.
     - No fix in this change, which mends D1 and D2 only; the case is an
       open item of the README.
     - None.
   * - A4
     - minor
     - Documents: the margin of the two-edge gap, the outcome of a pass at
       the edge at which a flush removes the entry at Q, a second rollback
       of Q's region for any load before Q, the write order of a pair, the
       depth's sizing figure, and the tests of D1, D2, A1 and A2 in the
       verification document.
     - Each is stated in the specification and the verification document.
     - None (documents).

