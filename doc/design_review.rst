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
     - The violator is selected by queue position from the head; tags decide
       only the younger test.
     - ``case=violations`` (violators in two regions and two in one). Placed
       timing of the select in runs place-03 and place-04.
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
