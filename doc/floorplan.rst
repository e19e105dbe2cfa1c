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
frozen. For the frozen netlist at LQ_DEPTH 72 (run route-08, see ``runs/``):

===========================================  ============
quantity                                     value
===========================================  ============
synthesized cell area (62,580 cells)         7,226 um2
area added by the scan swap (8,898 flops)    649 um2
tap cells (estimate)                         142 um2
standard-cell area at global placement       8,016 um2
macro area (10 regfiles, 4 RAMs)             5,618 um2
L-shaped core area                           23,543 um2
W, on the site grid                          250.56 um
core height (W/2) and each leg (W/4)         125.28 um, 62.64 um
die bounding box                             252.72 x 127.44 um (32,207 um2)
L-shaped die area                            24,359 um2
===========================================  ============

The plan's estimate was W = 247 um from 8,600 flops at LQ_DEPTH 80. At 80
synthesis gave about 9,470 flops and W came to 255 um; at the chosen depth of
72 the netlist has 8,898 flops and W is 250.56 um.

That W is frozen (``frozen_core_width`` in ``flow/settings.tcl``), so the
outline, pins and abstract stay those of release 1.1 whatever the netlist.
``scripts/floorplan_size.py`` then reports the utilization that the netlist
reaches in it, and ``make check-floorplan`` checks the core width against
the frozen one and the starting utilization against at least 57%. The
netlist of the age-group violation select (66,471 cells, 9,576 flops) fills
the core to about 60% at the start of global placement.

The 1.2 GHz grade is not sized from its own netlist either. It has the same
W, outline, rows, macro places and pins, and its floorplan check compares
against them.

Regions
-------

Data flows from the west pins (issue) through the store-set table on the
south edge into the last-store table and back to the west pins
(predictions), and from the south pins (load and store addresses) through the
load queue to the rollback pins on the east end of the lower leg.

=========================================  ==========================================
region                                     contents
=========================================  ==========================================
lower leg, south edge, west corner         store-set table: 8 regfiles as 4 units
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
inner corner. At W = 255 um the store-set row reached x = 153 um, and the lower
leg was only 64 um high, so a unit hung from the notch at x = 127 um overlaps
it. Hung just east of the table instead, it staggered against the table and
pinched every horizontal route of the lower leg (global-route overflow 22,779
tracks, 277% in one tile); in line with the table on the south edge the same
netlist gave 12,078 and 134% with unchanged timing (run place-02).

Pins
----

===========  ======  ===============================================  =======
edge         layer   ports                                            count
===========  ======  ===============================================  =======
west         M4      ``iss_``, ``prd_``; ``scan_``, ``test_mode`` at  326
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
the two outputs that its synchronized reset gates, so that the reset's wires
stay short in both grades. No pin stands on the two edges that face
the notch.

Power grid
----------

M1 and M2 carry the followpins of every row. M5 straps (0.216 um every
5.4 um for each rail) run over the logic, and each macro gets M5 straps of
its own, 0.6 um wide every 2 um, across its M4 supply pins. M6 (horizontal)
and M7 (vertical) straps are 0.544 um wide, the widest that the grid
generator allows under the deck's maximum width of 640 nm. M6 has one strap
of each rail every 7.5 um and M7 one every 6 um. The grid takes 17.7% of the
M6 and 23.1% of the M7 tracks (``make check-layout``), against the
specification's quarter.

The chip feeds each rail on M7 at the points of a 30 um lattice: VDD at
(7.5 + 30i, 9.585 + 30j) um and VSS at (10.5 + 30i, 5.835 + 30j) um from the
die origin, with no point within 3 um of an edge or in the notch. The M7
strap pitch puts a strap of the right rail under every point, and the rows
put an M6 strap of the same rail there too, so each point stands on a
crossing of its own rail with its V6 array. A point's current then leaves
four ways at once. On a row between two M6 straps, as in the earlier
lattice, it first ran along one M7 strap for up to 5.8 um, which cost 7 to
12 mV at the SRAM views' load. ``scripts/power_sources.py`` writes these
points into the sign-off configuration from ``flow/settings.tcl``, and the
grid script stops if a row misses its rail's M6 strap. Vias between M6 and
M7 use a cut pitch of 0.34 x 0.08 um, because the default arrays break the
V6 spacing rule.

Most of the current is drawn by the ten regfiles of the south band, and the
IR check takes each macro's current at its centre. The M6 straps of the two
rails therefore sit symmetric about the band's centre line, and the dense
macro straps spread the current of each macro to several M6 crossings. The
core M5 straps of the two rails are placed so that a VDD strap stands
nearer the load-queue channel's pin edges, where the rows in front of the
pins have no strap of their own (see "Pin escape" in the grid script).

Release 1.2's supply metal
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 kept this grid and added supply metal to release 1.1's routed
layout as a metal-only ECO (``flow/eco_ir_metal.tcl``,
``runs/eco-ir-01-metal.rst``); the grid script now draws the same metal
before placement:

* an M5 strap of the core grid's width just outside each regfile pin escape
  of the south band's channels where the channel had only one strap of a
  rail (VDD at x = 55.608, 63.192, 95.592 and 102.12 um, VSS at 133.32,
  141.0, 172.2 and 179.928 um), with a via stack to every rail of its net;
* a VDD M6 strap at y = 2.085 um across the load-queue channel, the grid's
  next VDD position below the feed row;
* a second VDD M6 strap at y = 10.201 um, 0.072 um above the VDD feed row,
  from x = 62 to 133 um, which doubles the feed row's path to
  ``u_ssit.bank[3]`` to ``bank[6]`` and the V6 arrays under the feed points
  there.

The escapes keep their 5 um and their M4 tracks. The grid then takes 18.0%
of the M6 tracks (densest 30 um window 19.3%) and 23.1% of the M7 tracks.

Added supply metal
~~~~~~~~~~~~~~~~~~

Both grades have the same outline, macros, pins, feed lattice and grid H.
At 1.067 GHz, release 1.2's metal above is drawn on the routed layout by a
stage of its own (``routed_supply_metal`` in ``flow/settings.tcl``,
``flow/metal.tcl``), with the stacks and arrays described below, and the
router takes the blocked wires round it; drawn before placement it left
the column of the load-queue regfiles short of tracks
(``runs/select-01-age-groups.rst``). At 1.2 GHz the grid script draws that
metal before placement (``added_supply_metal`` in
``flow/settings_1200.tcl``, ``flow/supply_metal.tcl``) and adds M6 straps
where the grade's own drop at 1.2 GHz built up:

* a VDD M6 strap at y = 10.201 um from x = 2 to 62 um and from 133 to
  163 um, so that the second strap of the VDD feed row runs under the whole
  south band;
* a VSS M6 strap at y = 6.451 um from x = 62 to 163 um beside the VSS feed
  row, for ``u_ssit.bank[3]`` to ``bank[7]``;
* the VDD M6 strap at y = 2.085 um carried on from x = 184.9 to 210 um,
  under the bottom rows east of the load-queue channel.

Nothing is added on M7. The stacks from the M2 rails to the added M5 straps
land each V2 cut on an M3 stub of its own width, and the V6 arrays of the
added M6 straps put their cuts flush with the M7 edges, so that the added
metal does not break the stock deck's V2.M3.AUX.2 and V6.M7.AUX.2 rules as
release 1.2's stacks do. That deck passes a V2 cut only where an M3 edge
runs flush with it, so the grid generator's stack of six cuts under one M3
pad breaks the rule at its four inner cuts; the exact-width stack puts four
cuts on M3 stubs 0.054 um apart, each 0.038 um long for the M3 minimum area.
The V6 arrays keep the 7 x 2 cuts of the M7_M6 via rule with the columns at
the M7 edges, which that rule's zero enclosure allows. V5.M6.AUX.2 has no
such way out: the deck checks only the vertical edges of M6, which runs
horizontally, so every V5 under a strap or a wire breaks it, the grid's own
included. On the placed grid (x = 0 to 215 um, y = 0 to 45 um, the stock
deck's M2 to M7 and V2 to V6 rules, flattened shapes), release 1.2's metal
drawn with the grid generator's vias added 2,000 V2.M3.AUX.2, 2,120
V5.M6.AUX.2 and 196 V6.M7.AUX.2 markers to grid H's 84,333, and the
grade's metal with the exact-width vias adds 5,360 V5.M6.AUX.2 markers and
none of the other two. These rules are outside what sign-off judges.

IR budget
~~~~~~~~~

The specification allows a static drop of 3% per rail (21 mV at the typical
corner's 0.7 V), with each 1R1W macro at 1.8 mW and each single-port macro
at 2.2 mW (26.8 mW in all, estimates) and the logic at its workload power.
The feed points are taken as ideal sources, so the chip's own drop to them
adds to the block's. The sign-off configuration loads each SRAM with its
Liberty view's own power on the workload instead (about 5.9 mW for each
1R1W and 3.0 mW for each single-port macro, 70.7 mW in all), a load well
above the specification's, and the grid was sized against both. The grids
and lattices tried and their figures are in the run records grid-01 and
grid-02.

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

The trees are built with LVT buffers and clock wires on M5 and M6, with the
SRAM clock pins taken off the nets first. After the tree each SRAM hangs on
the register leaf nearest to it through a buffer of its own; hung straight
on the leaves, their 25 fF pins had slowed the clock edge at the registers
beside them to 197 ps. The buffer stands 1 um beyond the SRAM's pin escape:
it switches every cycle, and inside the escape, where the rows have no strap,
it had set the worst VDD drop of the block (run record grid-01). In run route-08 ``clk_core`` reaches its registers
after 266 to 280 ps with 15 ps of skew at the tree's estimate.

Scan chains are stitched by location after the first global placement: 16 on
``clk_core`` of 541 or 542 flops and one of 217 flops on ``clk_uncore``. Each
chain keeps the flops of one clock branch together, which took the hold
buffers of the shift paths from 3,805 to about 1,500.
