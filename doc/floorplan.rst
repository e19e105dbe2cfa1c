Floorplan and clocking
======================

``mdp`` is laid out flat on ASAP7 with M1 to M7 only. Its outline is a 2:1
box of width W with the northeast quarter cut away for the L1 data cache
tags, so the core is an L: a lower leg of W by W/4 and a west leg of W/2 by
W/4 above its western half. The die is the core grown by 1.08 um on every
side, and no rows, cells or pins sit in the notch.

Sizing
------

W follows from a starting utilization of 58%, counted at the start of
global placement with the scan flops and the tap cells in::

    (standard-cell area + 5,618 um2) / (3 W^2 / 8) = 0.58

The flow computes W from the synthesized netlist (``scripts/floorplan_size.py``
writes ``build/flow/size.json``), so the outline follows the RTL until it is
frozen. For the netlist of run place-04 (see ``runs/``):

===========================================  ============
quantity                                     value
===========================================  ============
synthesized cell area                        7,710 um2
area added by the scan swap (9,466 flops)    690 um2
tap cells (estimate)                         145 um2
standard-cell area at global placement       8,545 um2
macro area (10 regfiles, 4 RAMs)             5,618 um2
L-shaped core area                           24,361 um2
W, on the site grid                          254.88 um
core height (W/2) and each leg (W/4)         127.44 um, 63.72 um
die bounding box                             257.04 x 129.60 um
===========================================  ============

The plan's estimate was W = 247 um from 8,600 flops. Synthesis gives about
9,470 flops, and W grew to 255 um accordingly.

Regions
-------

Data flows from the west pins (issue) through the store-set table on the
south edge into the last-store table and back to the west pins
(predictions), and from the south pins (load and store addresses) through the
load queue to the rollback pins on the east end of the lower leg.

=========================================  ==========================================
region                                     contents
=========================================  ==========================================
lower leg, south edge from the west corner store-set table: 8 regfiles as 4 units
lower leg, south edge, east of the table   load-queue regfiles: one unit
lower leg, band above the macros           issue flops, P1 to P3, last-store table
lower leg, centre and east                 load-queue CAM over the address pins,
                                           violation select, rollback and commit
                                           flops at the east end
west leg, north edge                       region table: 4 RAMs as 2 units
west leg, northwest corner                 uncore link, FIFOs, reset synchronizers
=========================================  ==========================================

A unit is two macros mirrored about an 18 um channel (MY on the west, R0 on
the east), so both macros face their M4 pins into the channel. With 2 um
halos the channel keeps 14 um of rows for the unit's read multiplexer,
write-data fanout and hold buffers, and soft blockages 3 um deep keep the
placer from packing the channel mouths. Units stand 4 um apart.

The plan hung the load-queue regfile unit from the notch's lower edge at the
inner corner. At this W the store-set row reaches x = 153 um, and the lower
leg is only 64 um high, so a unit hung from the notch at x = 127 um overlaps
it. Hung just east of the table instead, it staggered against the table and
pinched every horizontal route of the lower leg (global-route overflow 22,779
tracks, 277% in one tile); in line with the table on the south edge the same
netlist gave 12,078 and 134% with unchanged timing (run place-02).

Pins
----

===========  ======  ===============================================  =======
edge         layer   ports                                            count
===========  ======  ===============================================  =======
west         M4      ``iss_``, ``prd_``; ``scan_``, ``test_mode`` at  327
                     the north end
south        M5      ``lda_`` under the west of the load queue,       366
                     ``sta_`` under its east; ``clk_core`` and
                     ``rst_core_n`` in the store-set channel nearest
                     the centre
east         M4      ``rbk_``, ``cmt_`` on the lower leg              43
north        M5      ``clk_uncore``, ``unc_`` and ``rst_uncore_n``    134
                     on the west leg
===========  ======  ===============================================  =======

``rst_uncore_n`` stands between ``unc_cfg_ready`` and ``unc_hint_valid``,
the two outputs it gates, because its bound of 937 ps less the 845 ps output
budget leaves 92 ps for that path. No pin stands on the two edges that face
the notch.

Power grid
----------

M1 and M2 carry the followpins of every row. M5 straps (0.216 um every
5.4 um) run over the logic, and each macro gets M5 straps of its own
(every 4 um) across its M4 supply pins. M6 (horizontal) and M7 (vertical)
straps are 1.0 um wide with one strap of each rail every 10 um, which takes
10% of each layer's tracks per rail by width and about 23.5% for both rails
with the wide-metal spacing. The M7 straps lie under the chip's feed lattice:
VDD at x = 15 + 30i um and VSS at x = 30i um from the die origin, with the
points 15 um apart in y, as ``scripts/power_sources.py`` writes them into the
sign-off configuration. Vias between M6 and M7 use a cut pitch of
0.34 x 0.08 um, because the default arrays break the V6 spacing rule.

Clocks
------

``clk_core`` enters in the middle of the south edge and ``clk_uncore`` on the
north edge of the west leg. Every flop except the reset synchronizers and the
first stages of the synchronizers becomes an SDFH scan flop after the
floorplan. Clock gates are ICG cells with their test enable on ``scan_en``:
one per load-queue entry, per last-store group of eight sets, per
prediction-pipeline stage and per FIFO word. The port registers (predictions,
rollback, the pin flops of every input) stay on the free-running clock, so
they share the tree's ungated branches and sit near its mean arrival.
