Buteo-MDP specification
=======================

``mdp`` predicts memory dependences for the VLIW core and checks the loads
that the binary translator hoisted above stores. It follows the
predict-then-synchronize scheme of Moshovos' *Memory Dependence Prediction*
(sections "Speculation/Synchronization" and "How it works"): a store-set
table maps each load and store PC to a store set, a last-store table names the
youngest in-flight store of each set, and a load whose set has such a store
is told to wait for it. Loads that ran too early anyway are caught by the
load queue, rolled back, and used to train the tables.

The ports and their protocol rules are in the interface document
(``doc/interface.rst``, "Interface of mdp"). This document says what the block
does with them, cycle by cycle, and is the source of the reference model in
``model/reference``.

Speed grades
------------

The block is built in two speed grades from the same RTL, with the same
function, SRAMs, outline and pins. ``mdp`` runs ``clk_core`` at 937.2 ps
(1.067 GHz, 1:1 with the LPDDR5X-8533 command clock) and ``mdp_1200`` at
833.3 ps (1.2 GHz, 1:1 with the LPDDR5X-9600 command clock). ``clk_uncore``
runs at 1876 ps in both. Everything below is counted in ``clk_core`` edges
and holds for both grades: five edges from PC to prediction and from store
address to rollback, and one bundle per edge sustained. The port budgets of
each grade are in the constraints document ("Timing constraints of mdp",
"Port budgets").

Release 1.4 adds one configuration packet, status and clear, to both grades
as a functional ECO on their released layouts: ``mdp_clear`` on release
1.2's layout at 1.067 GHz and ``mdp_1200_clear`` on release 1.3's layout at
1.2 GHz. It is described under "Status and clear" below. Everything else in
this document holds for every release.

Terms
-----

* Tags are 10 bits and ordered modulo 1024 as the interface document says.
* Edges are rising edges of ``clk_core``. A bundle accepted at edge t is
  "bundle t".
* ``LQ_DEPTH`` is the number of load-queue entries, any even number from 32
  to 96. The block is built at 72, the depth at which the placed design of
  the position select came nearest 80,000 cells (see
  ``runs/sizing-01-lq-depth.rst``); the age groups of the select add about 4%
  of synthesized cells at that depth. It must be even, because the two loads
  of a bundle go to the two load-queue regfile banks, one write port each.
* A region is an atomic unit of translated code. The core issues and commits
  regions in order, and the translator hoists loads only within a region.

Normal operation
----------------

Prediction pipeline
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - edge written
     - work
   * - P0
     - t
     - issue flops at the west pins
   * - P1
     - t + 1
     - PC hash; the store-set table banks register the read row
   * - P2
     - t + 2
     - bank and byte select; store-set entries flopped; loads allocated
       in the load queue
   * - P3
     - t + 3
     - last-store read, wait decision, last-store update by the bundle's stores
   * - P4
     - t + 4
     - prediction flops at the west pins; the core samples them at t + 5

Store-set table
~~~~~~~~~~~~~~~

The table holds 8,192 one-byte entries in eight banks of 128 rows of 64 bits.
Bit 7 of an entry is its valid bit and bits 6:0 its store-set ID (SSID). Store
slot k owns banks 2k and 2k + 1, load slot k banks 4 + 2k and 5 + 2k, so each
slot reads one of its own banks every cycle and lookups never collide.

An entry is found from an 11-bit hash of the PC::

    h = pc[12:2] ^ pc[23:13] ^ pc[34:24] ^ pc[45:35] ^ {9'b0, pc[47:46]}

``h[10]`` picks the bank of the slot's pair, ``h[9:3]`` the row and ``h[2:0]``
the byte, so byte n occupies bits ``8n + 7 .. 8n`` of the row.

Each slot of bundle t reads its row at edge t + 1. A write to the same row at
the same edge is not seen by that read.

Last-store table
~~~~~~~~~~~~~~~~

The last-store table has 128 entries of {valid, tag}, one per store set, in
flops. During the P3 cycle of bundle t (between edges t + 2 and t + 3) the
table holds its value after edge t + 2.

A valid load slot with a valid SSID waits for the youngest of these stores
that is older than the load:

* the store named by the table entry of its set, if the entry is valid;
* each valid store of the same bundle whose SSID is valid and equal.

If there is such a store, the prediction is wait with that store's tag.
Otherwise, or when the load's SSID is invalid, or when prediction is
disabled, the prediction is no wait with a zero tag. Disabling prediction
clears only the wait. Lookups, ``prd_st_ssid`` and the table updates go on,
and the enable is read in the P3 cycle, so a change applies from the bundle
whose P3 cycle follows it.

At edge t + 3 the bundle's valid stores with valid SSIDs update the table.
Taking the bundle's stores in tag order (not slot order), a store writes its
set's entry when the entry is invalid or names an older store. The entry then
names the set's youngest in-flight store in program order. The age test
matters because of hoisting: a store hoisted into an earlier bundle can be
younger than a store of a later bundle of the same region.

Because the slots of a bundle and the bundles of a region are not in tag
order, the wait decision compares the ages of all its candidates. Example:
the table names store 17 of set 3, and a bundle holds store 12 (slot 0) and
store 15 (slot 1) of set 3 and load 16 of set 3. The load waits for store 15,
the youngest store older than it, and the table keeps store 17.

An entry is invalidated at edge e + 1 when, at edge e,

* a store address is sampled with a valid ``sta_ssid`` equal to the set and
  ``sta_seq`` equal to the entry's tag;
* a commit is sampled whose tag is at or younger than the entry's tag;
* a flush is sampled whose tag is at or older than the entry's tag.

Invalidations at an edge are applied before the same edge's updates, so a
store of the P3 bundle may take an entry that is being invalidated.

The table names one store per set. When a younger store of a set takes the
entry and its own address then invalidates it, an older store of that set
that is still in flight is no longer named, and a later load of the set is
predicted not to wait. The prediction is only a hint, so such a load may
issue ahead of the older store, and an overlap is then caught by the load
queue as a violation like any other.

Two limits follow from one entry per set, and both are accepted. A load that
issues before a store of its set never waits for it: the translator's hoists
put loads into earlier bundles than their stores, so such a load is caught by
the checker, trained, and cured by retranslation once its region's hint goes
out. A load between two in-flight stores of its set in program order waits
for neither when the table names the younger store.

Load queue
~~~~~~~~~~

The load queue is a circular buffer of ``LQ_DEPTH`` entries between a head
(oldest) and a tail. An entry holds a valid bit, the load's tag, its word
address (bits 43:3) and byte mask with an address-valid bit, its SSID entry
and flags. The load's PC, region ID and load slot are kept in the two load-queue
regfiles, even entries in bank 0 and odd entries in bank 1, row = position / 2.

The loads of bundle t are allocated at edge t + 2, load slot 0 first, at the
tail, and the tail advances by the number of loads. The SSID of each load is
written into its entry at edge t + 3.

The entries form four age groups by position modulo 4 (18 entries each at
``LQ_DEPTH`` 72), so the two loads of a bundle always fall in different
groups. Each group has an age matrix with one bit for every pair of its
entries, set when the load of the lower position is the older by tag. At
edge t + 3 every entry compares its tag with the tag of the load allocated
into its group at t + 2, and the bits of that load's pairs are written from
these compares. A pair is written again by each later allocation into it, so
the bits of every pair of valid entries hold from the edge after the later
of the two allocations on. A load can match a store only from that edge on.
``LQ_DEPTH`` must not be one more than a multiple of 4, or the last and the
first position, which a bundle can take together, would share a group.

A load address sampled at edge a finds the valid entry whose tag equals
``lda_seq`` and writes the word address and mask at a + 1. An address whose
tag matches no entry is ignored.

Violation pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - edge written
     - work
   * - V0
     - s
     - store address flops at the south pins
   * - V1
     - s + 1
     - both ports compared with every entry; match vectors flopped
   * - V2
     - s + 2
     - the oldest match by tag of each age group over both ports, with its
       position, tag and port
   * - V3
     - s + 3
     - the oldest of the group winners by tag, suppression
   * - V4
     - s + 4
     - rollback flops at the east pins; the core samples them at s + 5

Entry i matches store port k in V1 when the entry is valid, its address is
valid, its tag is younger than the store's, the word addresses are equal and
the masks share a byte. A load whose address was sampled at the same edge s as
the store is not in the entry yet, so it is compared directly from the load
address flops and matches in the same way.

V2 takes in each age group the matching load that is oldest by tag, from
the group's age matrix, over the matches of both ports. Its port is 0 when
the load matches store port 0, so a load that both stores overlap goes with
port 0. A group whose oldest match is removed by the flush of that edge has
no winner, because every other match of the group is younger. V3 compares
the tags of the live group winners, each against the other three, keeps the
oldest and applies suppression. So the rollback names the oldest younger
overlapping load of the two stores, and its store is the one that it
overlaps (port 0 when it overlaps both).

Suppression is a register {active, Q}. A V3 candidate at position P is
dropped when suppression is active and P is at or after Q counting from the
head. A candidate that is not dropped is written into the V3 flops and sets
suppression to {1, P} at the same edge, so the candidate one edge behind it
already meets the new Q. It becomes the rollback at V4. Setting Q only at V4
would let two stores sampled at consecutive edges roll back the same load
twice. Because every candidate that passes lies before Q, Q always names the
outstanding rollback nearest the head. Suppression clears when a flush
removes the entry at Q. When a candidate passes at the edge at which a flush
removes the entry at Q, suppression becomes {1, P}.

Suppression goes by position because the flush that answers a rollback
removes the whole region of the load at Q and every younger region, and
these hold every entry at or after Q, so a candidate there is already
covered. A candidate before Q in Q's own region is not covered by this rule
and raises a second rollback of that region.

Training and counting
~~~~~~~~~~~~~~~~~~~~~

Every rollback that the core samples at edge R trains the store-set table and
counts a violation in the region table. A flush never cancels either.

Training reads the load's PC, region and slot from the load-queue regfiles and
takes the load's SSID from its entry and the store's from ``sta_ssid``. With
training enabled it writes, at edge R + 1, the store-set entries as follows,
one byte each through the write mask:

.. list-table::
   :header-rows: 1

   * - load SSID
     - store SSID
     - writes
   * - invalid
     - invalid
     - both entries get {1, n}, with n from the store PC
   * - valid ``l``
     - invalid
     - the store's entry gets {1, l}
   * - invalid
     - valid ``s``
     - the load's entry gets {1, s}
   * - valid ``l``
     - valid ``s``, ``l != s``
     - the entry with the larger ID gets the smaller
   * - valid
     - valid, equal
     - nothing

The new set is ``n = pc[8:2] ^ pc[15:9] ^ pc[22:16] ^ pc[29:23] ^ pc[36:30] ^
pc[43:37] ^ {3'b0, pc[47:44]}`` of the store PC. The store's entry is in its
slot's banks (port k is store slot k) and the load's in its load slot's banks,
so the two writes never meet in one bank. A bundle accepted at R + 1 or
later sees the new entries, since bundle R reads its rows at the write edge. While a store-set sweep runs, training writes are
dropped and counted.

Counting uses a queue of four region IDs in front of the single-port region
table. The region table has 1,024 rows in four banks: ID bits 1:0 pick the
bank, bits 9:2 the row. A row holds the violation count in bits 7:0
(saturating at 255) and the hinted bit in bit 8. A request takes two cycles:
the row is read, then written with the count plus one. When the new count
is at or above the threshold (threshold not 0) and the row is not hinted, a hint word
with the region and the new count is pushed toward the uncore link and the
hinted bit is set. When the hint FIFO is full, nothing is pushed or set, so
the next violation of that region tries again. The FIFO reads full while the
core side of the link is closed. A request that finds the queue full, or
that arrives while a region-table sweep runs, is dropped and counted.

The timing is exact, because drops depend on it. The request of a rollback
sampled at R is pushed at edge R + 1. At an edge x where the queue is not
empty, no sweep runs and the previous request's write is done, the oldest
request is popped and its row is read at x. The row is written at x + 1, and
the hint, if any, is pushed into the hint FIFO at x + 1. The next pop can come
at x + 2. A push at an edge is dropped when the queue holds four requests
after that edge's pop. Clear-region packets use the port only at edges where
the queue is empty.

Configuration
~~~~~~~~~~~~~

Packets from the uncore link pass through the configuration FIFO and are
carried out one at a time in the core domain, in order. The configuration
path holds at most nine packets: eight in the FIFO and the one at its head,
which the core side has moved into its read register. A sweep packet waits
for a running sweep of its table to end, the init sweep included, and is
popped at the edge after that sweep writes its last row (e + 130 when the
running sweep is a store-set sweep popped at e). A status packet waits for
room in the hint FIFO and for an edge without a hint, and carries the
counter values held before that edge ("Status and clear" below). A
clear-region packet writes its row at the first edge with an empty count
queue, no region-table sweep and no read-modify-write. For a packet carried out at edge
x, the threshold applies to region-table rows written from x + 1 on, the
prediction enable from the bundle whose P3 cycle follows x, and the training
enable to rollbacks sampled from x + 1 on. The packet codes are in the
interface document.

Sweeps
~~~~~~

The store-set sweep writes rows 0 to 127 of all eight banks at 128
consecutive edges. After a core reset it writes them at the first 128 edges
at which the internal reset is released. A sweep packet popped at edge e
writes them at edges e + 2 to e + 129. A training write whose write edge lies
inside a sweep is dropped and counted once per rollback.

The region sweep writes rows 0 to 255 of the four banks at 256 consecutive
edges. After a core reset the internal reset is released at the second core
edge after ``rst_core_n`` rises (at once with ``test_mode`` high), the init
sweep writes its rows at the next 256 edges, and ``iss_ready`` rises at the
259th core edge after ``rst_core_n`` rises (one edge later when the rise
nearly coincides with a core edge, and the 257th with ``test_mode`` high). A
sweep that starts at edge s (the pop edge of a sweep packet, or the edge
after the core side of the link closes) writes them at s + 1 to s + 256. A
count request pushed at s + 1 to s + 256 is dropped and counted, requests
queued before stay queued, and no request is popped from s to s + 256. A
link close during a running region sweep does not restart it.

The hint path holds at most nine words: eight in the FIFO and the one on
``unc_hint_data``. The full flag that the region unit sees is a flop, and
once the FIFO is full it reads full until the third core edge after the
uncore edge that moves a word out of the FIFO (the fourth when a core edge
nearly coincides with that edge), so a test must not count on an exact number
of hints lost to a full FIFO.

Status and clear
~~~~~~~~~~~~~~~~

The region unit keeps three 16-bit status counters: count-queue drops,
dropped training writes and reported violations. Each adds one per event
and stops at 65,535. A rollback that the core samples at edge R is counted
as a violation at edge R + 1, and a drop of its count request or of its
training write is counted at R + 1 as well. A core reset clears the
counters. A status packet (0x06) reads them and leaves them as they are, in
every release.

The status and clear packet (0x08) is carried out by release 1.4 only.
Releases 1.1 to 1.3 and 1.5 accept it and ignore it, as they do every opcode that
the interface document does not list, so they send no word for it. In
release 1.4 it behaves as a status packet. It waits at the head of the
configuration FIFO for room in the hint FIFO and for an edge without a
hint, and at that edge, x, it pushes a status word with the values held
before x.
At x every counter also restarts, at 1 when its own event falls on x and at
0 otherwise. The event at x thus goes into the next word and not into this
one. The word's format, the hint path and every latency are those of a
status packet.

For example, with 10 violations counted since the last restart, a rollback
sampled at x - 1 is counted at x. The word carries 10 violations, and the
counter holds 1 after x. A rollback sampled at x - 2 is counted at x - 1
and is one of the 10 in the word, and one sampled at x is counted at x + 1
and adds to the 1. A counter that holds 65,535 with an event at x gives
65,535 in the word and also restarts at 1.

Across successive status and clear words, every counted event is in exactly
one word, with two exceptions:

* a counter that reaches 65,535 within one interval (between two restarts)
  loses the events beyond it;
* a word that a reset of either domain drops before it moves on the link
  takes its counts with it, because the counters restarted when it was
  pushed and no register keeps a copy.

Because a core reset clears the counters, the events counted after the
last word pushed before it are in no word, as in every release. A
status packet between two status and clear words shows the count since the
last restart. The outcome of each event that can meet the packet at x is
given under "Status and clear against other events".

Special cases
-------------

Commit and flush
~~~~~~~~~~~~~~~~

Commits and flushes act on whole regions, so the entries a commit frees are
a run from the head and the entries a flush removes a run up to the tail. A
commit sampled at c frees, at c + 1, every entry at or older than the commit
tag. A flush sampled at f removes, at f + 1, every entry at or younger than
the flush tag. The loads of the bundle that is allocated at f + 1 (bundle f - 1) are
removed in the same way, and the tail then stands after the last entry kept.
The bundle accepted at f is allocated at f + 2 behind it.

The same flush removes from every pipeline stage the work of bundles accepted
before f and of store and load addresses sampled at or before f whose tag is
at or younger than the flush tag:

* prediction slots of bundles f - 3 to f - 1: no prediction, and for bundles
  f - 2 and f - 1 no table update and no allocation. Bundle f - 3 updated the
  last-store table at edge f, before the flush was known; the flush
  invalidates those entries at f + 1 like any other, and the entries they
  replaced are not restored;
* V1 match bits of removed entries, V2 and V3 candidates that name a removed
  load, and the whole work of a removed store;
* suppression, when the entry at Q is removed.

A match vector that names a removed entry is cleared at the flush, so a
store that survives the flush never reports against a load that re-uses the
entry or the tag.

The rollback registered at edge f is not affected. The interface document
says that the core ignores it when it names a removed load.

Suppression and repeated rollbacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rollbacks at positions 60 and then 40 (from the head) leave Q at 40. A flush
that removes the entries from 50 on leaves Q at 40, so a violation in flight
at 45 stays dropped. A flush from 30 on clears suppression.

Resets
~~~~~~

Each reset pin is synchronized into its own domain by a reset synchronizer
with asynchronous assertion and synchronous release. The other domain learns
of it through a two-flop synchronizer, assertion and release alike, so no
flop of a running domain is reset asynchronously from the other side.

``rst_core_n`` alone: ``iss_ready`` and ``iss_ld_ready`` fall at once. Every
core-domain flop is cleared: the load queue, the last-store table, both
pipelines, suppression, the queues, the counters and the configuration
registers, which return to threshold 4 with prediction and training enabled.
The store-set table and region table are not reset; after the release the
init sweep clears all 128 rows of the store-set banks and all 256 rows of the
region banks in parallel, 256 cycles, and ``iss_ready`` rises after it. The
edges of the release and of the sweep are given under "Sweeps".

``rst_uncore_n`` alone: the uncore-side flops are cleared, and
``unc_hint_valid`` and ``unc_cfg_ready`` fall at once. The core domain keeps
running and sweeps the region table once it sees the link closed.

The link between the FIFOs closes and reopens by a handshake, so that each
side clears its FIFO pointers only when the other side is known to be closed.
Each side has an up flag and an open flag, both flops, and sees the other
side's flags through two-flop synchronizers:

* up is 0 while the side's own reset is asserted and from the moment the side
  closes. It rises at an edge where the side is closed, sees the other side's
  open flag at 0 and has seen its own pointers at zero since the edge before,
  so it rises two edges of its own clock after a pointer is cleared;
* a side is open while its up flag, the other side's synchronized up flag and
  the other side's synchronized reset are all 1. It pushes, pops, and drives
  valid or ready only while open;
* a closed side clears its pointers once the other side's synchronized open
  flag is 0.

Each side brings the other side's synchronized reset through two more flops
of its own clock, so the link closes at the third edge of the running side's
clock after the other reset asserts (the fourth when the assertion nearly
coincides with an edge of that clock), and no pointer is ever reset
asynchronously. The handshake is interlocked and needs no minimum reset width
of its own. The link reopens about nine core edges after both resets are
released, before the init sweep ends, and packets that arrive during the init
sweep are carried out.

So a side in reset never changes a pointer that the other side still reads,
and each FIFO is empty when the link reopens. Pending hints and packets are
dropped. The crossing constraints bound a pointer and a flag alike at one
core period and leave the clock skew out, so the two edges between a cleared
pointer and up leave two periods of the side's own clock, less the bound,
for the clock skew between the two synchronizers (833 ps on the core side at
1.2 GHz, 937 ps at 1.067 GHz, and 2.8 ns or more on the uncore side).

Status and clear against other events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives what happens when a status and clear packet (release 1.4)
meets another event. Each outcome follows from the rules above for status
packets, the counters, the sweeps and the link. Here x is the edge at which
the packet is carried out and its word is pushed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - an event of any counter at x (one, two or all three)
     - The word carries the values held before x. Each counter with an
       event at x restarts at 1, so the next status and clear word carries
       that event. This holds at 65,534 and 65,535 as at any other value.
   * - a hint pushed at an edge
     - The packet is not carried out at that edge. No word is pushed, no
       counter restarts and the counters count as usual. The packet goes at
       the first later edge with room and without a hint.
   * - a full hint FIFO
     - The packet waits at the head of the configuration FIFO, the packets
       behind it wait too, and the counters go on counting. The full flag
       lags the room that is made by two or three core edges ("Sweeps"), so x
       is not known to the edge, but the word and the restart always fall on
       the same edge.
   * - a store-set sweep, a region sweep or the init sweep running
     - The packet does not wait for a sweep. The training writes and count
       requests that the sweep drops are counted as usual, and those at x
       restart their counter at 1. A sweep packet ahead of it that waits
       for a sweep holds it back, because packets are carried out in order.
   * - the link closing with the packet still in the configuration FIFO
     - The packet is dropped with the FIFO. No word is pushed and no counter
       restarts, so the counts go into the first status and clear word after
       the link reopens, unless a core reset clears them.
   * - the link closing at or after x, the word not yet moved
     - The word is dropped and its counts are lost, the exception named
       under "Status and clear". This includes a packet carried out at the
       very edge at which the core side closes.
   * - ``rst_core_n`` asserted with the packet pending
     - The packet is dropped and the reset clears the counters at the first
       edge after the assertion, so the counts since the last word are in
       no word. A packet at the head of the FIFO in the cycle of the
       assertion sends no word either, because every hint and packet
       pending at a core reset is dropped.
   * - ``rst_core_n`` asserted, the word not yet moved
     - The uncore side closes within three uncore edges of the assertion
       (four when it nearly coincides with an uncore edge), and a word that
       has not moved by then is dropped with its counts.
   * - ``rst_uncore_n`` asserted with the packet pending
     - The core side closes at the third core edge after the assertion and
       carries out packets until then. A packet carried out by that edge
       pushes a word that is dropped, and its counts are lost. A packet
       still in the configuration FIFO when the core side closes is dropped,
       and the counters keep their counts for the next word.
   * - ``rst_uncore_n`` asserted, the word not yet moved
     - ``unc_hint_valid`` falls at once, the word is dropped and its counts
       are lost. The counters are not reset, and the count requests that the
       region sweep of the link close drops are counted.
   * - the packet offered first after either reset
     - It is accepted once the link reopens and carried out as any other.
       After a core reset the word carries what was counted since the
       reset was released, and after an uncore reset what was counted since
       the last restart.

Test
~~~~

Every flop except the reset synchronizers and the first stages of the
synchronizers becomes a scan flop after the floorplan, in 16 chains on
``clk_core`` and one on ``clk_uncore``. Clock gates take ``scan_en`` on their
test enable. With ``test_mode`` high the reset synchronizers pass their reset
pins through, so the tester controls every reset. In the RTL ``scan_out`` is
tied low until stitching.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - ports
   * - store-set table
     - fakeregfile_128x64
     - 8
     - 1 read, 1 write with bit mask
   * - load PC, region, slot
     - fakeregfile_128x64
     - 2
     - 1 read, 1 write with bit mask
   * - region table
     - fakeram_256x64
     - 4
     - 1 read or write

The regfile registers its read row at the clock edge and presents the old
content of that row, so a write to the same row at the same edge is not seen.
Its read output holds when no read is enabled. The single-port RAM reads or
writes at an edge, and its output holds after a write. SRAM contents are not
reset.

The load-queue regfile row holds the PC in bits 47:0, the region ID in bits
57:48 and the load slot in bit 58. Bits 63:59 are written as zero.
