Interface of mdp
================

The block has one core-clock side (issue, predictions, load and store
addresses, rollbacks, commits) and one uncore-clock side (hints out,
configuration in). Everything on the core side is sampled and driven on the
rising edge of ``clk_core``, everything on the uncore side on the rising edge
of ``clk_uncore``. The two clocks are asynchronous.

In this document an *edge* is a rising edge of ``clk_core`` unless the text
says otherwise, and "sampled at edge e" means the value the receiving flop
takes at edge e. A *tag* is a 10-bit sequence tag. Tag ``a`` is younger than
tag ``b`` when ``(a - b) mod 1024`` lies in 1..511, and older when
``(b - a) mod 1024`` lies in 1..511. "At or younger" includes equality.

Ports
-----

Two-slot fields are packed with slot 0 in the low bits, for example
``iss_ld_pc[47:0]`` is load slot 0 and ``iss_ld_pc[95:48]`` load slot 1.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - core clock, 937.2 ps
   * - ``rst_core_n``
     - in
     - async
     - core-domain reset, active low
   * - ``clk_uncore``
     - in
     -
     - uncore clock, 1876 ps
   * - ``rst_uncore_n``
     - in
     - async
     - uncore-domain reset, active low
   * - ``iss_ld_valid[1:0]``
     - in
     - core
     - load slot k holds a load
   * - ``iss_ld_pc[95:0]``
     - in
     - core
     - 48-bit PC per load slot
   * - ``iss_ld_seq[19:0]``
     - in
     - core
     - tag per load slot
   * - ``iss_st_valid[1:0]``
     - in
     - core
     - store slot k holds a store
   * - ``iss_st_pc[95:0]``
     - in
     - core
     - 48-bit PC per store slot
   * - ``iss_st_seq[19:0]``
     - in
     - core
     - tag per store slot
   * - ``iss_region[9:0]``
     - in
     - core
     - region ID of the bundle
   * - ``iss_ready``
     - out
     - core
     - flop; a bundle may be accepted
   * - ``iss_ld_ready``
     - out
     - core
     - flop; a bundle with loads may be accepted
   * - ``prd_ld_valid[1:0]``
     - out
     - core
     - prediction for load slot k
   * - ``prd_ld_wait[1:0]``
     - out
     - core
     - load slot k must wait for a store
   * - ``prd_ld_store_seq[19:0]``
     - out
     - core
     - tag of the store to wait for, per load slot
   * - ``prd_st_valid[1:0]``
     - out
     - core
     - prediction for store slot k
   * - ``prd_st_ssid[15:0]``
     - out
     - core
     - per store slot: bit 7 valid, bits 6:0 store-set ID
   * - ``lda_valid[1:0]``
     - in
     - core
     - load address on port k (load slot k)
   * - ``lda_seq[19:0]``
     - in
     - core
     - tag per port
   * - ``lda_addr[87:0]``
     - in
     - core
     - 44-bit physical address per port
   * - ``lda_mask[15:0]``
     - in
     - core
     - byte mask within the 8-byte word, per port
   * - ``sta_valid[1:0]``
     - in
     - core
     - store address on port k (store slot k)
   * - ``sta_seq[19:0]``
     - in
     - core
     - tag per port
   * - ``sta_addr[87:0]``
     - in
     - core
     - 44-bit physical address per port
   * - ``sta_mask[15:0]``
     - in
     - core
     - byte mask per port
   * - ``sta_pc[95:0]``
     - in
     - core
     - store PC per port
   * - ``sta_ssid[15:0]``
     - in
     - core
     - per port, the store's ``prd_st_ssid`` as received
   * - ``rbk_valid``
     - out
     - core
     - rollback
   * - ``rbk_load_seq[9:0]``
     - out
     - core
     - tag of the violating load
   * - ``rbk_store_seq[9:0]``
     - out
     - core
     - tag of the store it conflicts with
   * - ``cmt_commit_valid``
     - in
     - core
     - commit
   * - ``cmt_commit_seq[9:0]``
     - in
     - core
     - everything at or older than this tag commits
   * - ``cmt_flush_valid``
     - in
     - core
     - flush
   * - ``cmt_flush_seq[9:0]``
     - in
     - core
     - everything at or younger than this tag is removed
   * - ``unc_hint_valid``
     - out
     - uncore
     - hint or status word offered
   * - ``unc_hint_ready``
     - in
     - uncore
     - the link takes the word
   * - ``unc_hint_data[63:0]``
     - out
     - uncore
     - hint or status word
   * - ``unc_cfg_valid``
     - in
     - uncore
     - configuration packet offered
   * - ``unc_cfg_ready``
     - out
     - uncore
     - the block takes the packet
   * - ``unc_cfg_data[63:0]``
     - in
     - uncore
     - configuration packet
   * - ``scan_en``
     - in
     - test
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - test
     - 1 in the scan modes, 0 in functional mode
   * - ``scan_in[16:0]``
     - in
     - test
     - chain inputs (16 on ``clk_core``, bit 16 on ``clk_uncore``)
   * - ``scan_out[16:0]``
     - out
     - test
     - chain outputs

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``iss_``, ``lda_``, ``cmt_`` inputs, ``iss_ready``, ``iss_ld_ready``, ``prd_`` outputs
     - 375 ps
   * - ``sta_`` inputs
     - 470 ps
   * - ``rbk_`` outputs
     - 515 ps
   * - ``unc_`` inputs and outputs
     - 845 ps of the 1876 ps uncore period
   * - ``scan_``, ``test_mode``
     - 3 ns of a 10 ns test clock

Every core-side input is captured by a flop at the pins and every core-side
output comes from a flop, so no combinational path runs from an input to an
output.

Issue
-----

A bundle is offered when any bit of ``iss_ld_valid`` or ``iss_st_valid`` is
set. It is accepted at edge t when ``iss_ready`` was high in the cycle before
t, and, if it holds a load, ``iss_ld_ready`` was high as well. A bundle
offered while the ready it needs is low is ignored, and the core offers it
again later.

The core keeps these rules for accepted bundles:

* Tags follow program order. Valid tags within a bundle are distinct.
* Regions issue in order, and every tag of a region is younger than every tag
  of the regions issued before it. Within a region the translator may hoist
  an instruction into an earlier bundle, so the bundles of one region need not
  carry their tags in order, and the slots of a bundle are in no particular
  order either.
* A re-issued region re-uses the tags that its flush removed.
* Every instruction in flight lies within 512 tags of the oldest uncommitted
  one.
* A region holds at most ``LQ_DEPTH - 2`` loads.

``iss_ready`` is low only while ``rst_core_n`` is asserted and during the
init sweep that follows it. ``iss_ld_ready`` is a flop too. Let O(e) be the
number of loads accepted at or before edge e minus the loads removed at or
before edge e - 1. ``iss_ld_ready`` is high in the cycle after edge e exactly
when ``iss_ready`` is high and ``LQ_DEPTH - O(e) >= 2``, so a two-load bundle
accepted at e + 1 always finds room. A load is removed at edge c + 1 by a
commit sampled at c, and at f + 1 by a flush sampled at f.

Predictions
-----------

For a bundle accepted at edge t, the predictions are driven in the cycle
before edge t + 5 and sampled by the core at t + 5. In every other cycle, and
for slots that were empty, the ``prd_`` outputs are zero. A slot removed by a
flush sampled at an edge in t + 1 .. t + 3 (its tag at or younger than the
flush tag) gives no prediction either.

For a valid load slot, ``prd_ld_valid`` is 1. ``prd_ld_wait`` is 1 when the
load must wait, and ``prd_ld_store_seq`` then names the store; otherwise both
are 0. For a valid store slot, ``prd_st_valid`` is 1 and ``prd_st_ssid``
carries the store's store-set entry (bit 7 valid, bits 6:0 ID).

A wait ends when the named store's address has been sent on ``sta_``. A wait
that names a store whose address was sampled at or before the edge at which
the prediction is sampled is already over, and the core must let the load go
at once. The predictor reads the last-store table two edges before the
prediction flops, so a store address sampled at t + 2 .. t + 5 can be named
by a prediction sampled at t + 5.

Load and store addresses
------------------------

The address of a load accepted at edge t is sampled at t + 2 or later, once.
The address of a store is sampled no earlier than the edge at which its
prediction is sampled (t + 5), and carries that prediction's
``prd_st_ssid`` on ``sta_ssid``. Port k carries loads of load slot k and
stores of store slot k. Addresses of work that a flush removes may be sent up
to the flush edge and never after it. Both ports may carry an address at the
same edge.

Addresses are compared on the 8-byte word (bits 43:3) and the byte mask. The
core splits an access that crosses a word. Address bits 2:0 are not used.

Rollback
--------

A store whose address is sampled at edge s is checked against every load in
the load queue that is younger than the store and whose address was sampled
at or before s. An overlap is a violation. Its rollback is driven in the cycle
before s + 5 and sampled by the core at s + 5, with the tags of the load and
the store. When several loads violate, the rollback names the oldest of
them by tag. When both ports find a violation at the same edge, the rollback
names the older of the two loads with its store, and port 0's store when
both name the same load. Suppression (below) judges only that oldest load:
when it is suppressed, the store raises no rollback, even if a younger
violating load lies before Q.

The queue holds loads in issue order (queue position). After a rollback at
queue position Q, no violation of a load at Q or at a later position is
reported until a flush removes the entry at Q. A violation of a load before
Q raises a new rollback, which moves Q to that load's position, even when it
lies in the region of the load at Q. The core answers each rollback with a
flush that removes the named load.

The core must not send the commit of a region earlier than edge s + 7, where
s is the edge at which the region's last store address was sampled, so no
rollback ever names a committed load.

A rollback sampled by the core at edge f + 1 was decided before a flush
sampled at f and may name a load that the flush removed; the core ignores
such a rollback. From f + 2 on, no rollback names a removed load.

Commit and flush
----------------

Commits and flushes act on whole regions. A commit names the youngest tag of
a region and commits that region and every older one. A flush names the
oldest tag of a region and removes that region and every younger one.

A commit sampled at edge c frees, at c + 1, every load-queue entry at or
older than ``cmt_commit_seq`` and invalidates every last-store entry at or
older than it. The core commits an instruction no earlier than four edges
after it was accepted.

A flush sampled at edge f removes, at f + 1, every load-queue entry,
last-store entry and piece of work in the block's pipelines with a tag at or
younger than ``cmt_flush_seq`` that the block received before edge f. A
bundle accepted at edge f or later is not affected, so the re-issued region
may arrive at the flush edge itself. The outputs sampled at f + 1 are decided
before the flush.

A commit and a flush may be sampled at the same edge when the commit tag is
older than the flush tag.

Uncore link
-----------

Both directions use valid/ready on ``clk_uncore``: a word moves at an uncore
edge where valid and ready are both high. ``unc_hint_valid`` stays high,
with the same data, until the word moves, except when a reset closes the
link, in which case the word is dropped.

Hint words carry ``[63:62] = 00``, the region ID in ``[9:0]`` and its
violation count in ``[23:16]``, with every other bit zero. Status words carry
``[63:62] = 01``, the count-queue drops in ``[15:0]``, the dropped training
writes in ``[31:16]`` and the reported violations in ``[47:32]``, each
saturating at 65,535. Each count runs from the last core reset or, in
release 1.4, from the last status and clear word pushed.

Configuration packets carry an opcode in ``[63:56]``:

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - operand
   * - 0x01
     - set threshold
     - ``[7:0]``, the hint threshold; 0 disables hints (reset value 4)
   * - 0x02
     - set enables
     - ``[0]`` prediction, ``[1]`` training (reset value: both on)
   * - 0x03
     - clear region
     - ``[9:0]``, the region whose count and hinted bit are cleared
   * - 0x04
     - sweep store-set table
     - clears every entry, 128 cycles
   * - 0x05
     - sweep region table
     - clears every count and hinted bit, 256 cycles
   * - 0x06
     - status
     - sends one status word on the hint channel
   * - 0x08
     - status and clear
     - sends one status word as 0x06 does and restarts the three counters
       at the edge that pushes it (release 1.4 only)

Other opcodes, 0x00 and 0x07 among them, are accepted and ignored. Release
1.4, the ECO layouts ``mdp_clear`` at 1.067 GHz and ``mdp_1200_clear`` at
1.2 GHz, is the only release that carries out 0x08. Releases 1.1 to 1.3
and 1.5 accept it and ignore it, so they send no word for it. 0x06 is the same in
every release. The specification gives the restart at the packet's edge,
the rule by which each count reaches exactly one status and clear word, and
the resets that drop a word with its counts (Buteo-MDP specification,
"Status and clear" and "Status and clear against other events").

Packets are carried out in order, in the core domain. A packet that finds
nothing waiting ahead of it, and need not wait itself (Buteo-MDP
specification, "Configuration"), is carried out at the fourth core edge
after the uncore edge that accepted it. The core side takes a packet out of
the FIFO at the third core edge after that uncore edge, or at the edge at
which the packet ahead of it is carried out if that is later. When it does
so at core edge c, ``unc_cfg_ready`` shows the room from the third uncore
edge after c. A hint or status word pushed at core edge x is offered from
the third uncore edge after x when nothing is ahead of it. Each of these
edges is one edge later when the two clocks' edges nearly coincide. The
core should send a packet that changes prediction, training or the threshold
while no bundle is in flight if it needs the change to apply at a known
bundle.

Resets
------

Each reset must stay asserted for at least 7.6 ns (four uncore cycles).

``rst_core_n`` asserted resets the core domain: ``iss_ready`` and
``iss_ld_ready`` fall at once, and the load queue, the last-store table, the
pipelines, the configuration registers and the queues are emptied. The
``prd_`` and ``rbk_`` flops clear at the first edge after the assertion, so
the core samples zeros on them from the second edge on. The core resets with the block, discards all uncommitted work and
keeps ``lda_``, ``sta_`` and ``cmt_`` idle until ``iss_ready`` rises. After
the release, the block runs the init sweep, which clears the store-set table
and the region table, and raises ``iss_ready`` at most 300 edges after
``rst_core_n`` rises. The link closes within three uncore edges of the
assertion (four when it nearly coincides with an uncore edge), and every
pending hint and packet is dropped. Until it closes,
``unc_cfg_ready`` can still take packets, and they are dropped too.

``rst_uncore_n`` asserted resets the uncore domain: ``unc_hint_valid`` and
``unc_cfg_ready`` fall at once and every pending hint and packet is dropped.
The core domain goes on predicting and checking. Once it sees the link closed,
it sweeps the region table, so every region's count restarts from zero and a
region that was hinted before the reset can be hinted again. Violations
counted during that sweep are dropped and counted as count-queue drops.

The link reopens within 16 uncore edges once both resets are released and,
for ``rst_core_n``, once ``iss_ready`` has risen. The first packet offered
after that is accepted.
