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
frozen. It was frozen on the netlist of LQ_DEPTH 72 that run route-08 laid
out (see ``runs/``):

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

The first estimate was W = 247 um from 8,600 flops at LQ_DEPTH 80. At 80
synthesis gave about 9,470 flops and W came to 255 um, and at the chosen
depth of 72 the netlist had 8,898 flops and W was 250.56 um.

That W is frozen (``frozen_core_width`` in ``flow/settings.tcl``), so the
outline, pins and abstract stay those of release 1.1 whatever the netlist.
``scripts/floorplan_size.py`` then reports the utilization that the netlist
reaches in it, and ``make check-floorplan`` checks the core width against
the frozen one and the starting utilization against at least 57%.

The 1.2 GHz grade is not sized from its own netlist either. Its flow takes
the sizing of the 1.067 GHz netlist, so it has the same W, outline, rows,
macro places and pins, and its floorplan check compares against them. Its
own netlist, synthesized at 833.3 ps, is a little smaller. With the
age-group violation select of release 1.5 the two netlists fill the core as
follows:

===========================================  ==========  ============
quantity                                     ``mdp``     ``mdp_1200``
===========================================  ==========  ============
synthesized cells, the 14 macros included    66,471      64,746
synthesized standard-cell area               7,690 um2   7,604 um2
standard-cell area at global placement       8,496 um2   8,409 um2
starting utilization                         59.95%      59.58%
placed cells, without macros, taps and fill  84,119      79,241
utilization of the final layout              66.0%       64.8%
===========================================  ==========  ============

The synthesized figures come from ``scripts/floorplan_size.py`` on each
grade's netlist (``build/synth/mdp.v`` and ``build/g1200/synth/mdp.v``),
those at global placement from ``make check-floorplan`` and ``make
grade-check-floorplan``, and those of the final layout from ``make
check-layout`` and ``make grade-check-layout``. Both utilizations count the
macros and the 3,756 tap cells and leave out the fill. The sizing script's
own estimate for ``mdp`` is 60.1%, slightly higher, because its tap model
counts 4,872 taps.

Regions
-------

Data flows from the west pins (issue) through the store-set table on the
south edge into the last-store table and back to the west pins
(predictions), and from the south pins (load and store addresses) through the
load queue to the rollback pins on the east end of the lower leg. The
floorplan places the macros and the placer the logic. The table gives where
most of each unit's flops stand on the final layouts, read from their DEF,
and at this scale the two grades agree.

=========================================  ==========================================
region                                     contents
=========================================  ==========================================
lower leg, south edge, west corner         store-set table: 8 regfiles as 4 units
lower leg, south edge, east of the table   load-queue regfiles: one unit
west end of both legs                      issue flops, P1 to P3, last-store table,
                                           core reset synchronizer
lower leg, centre and east                 load-queue CAM over the address pins,
                                           violation select along the south edge,
                                           rollback flops at the east end
west leg, east half, and the upper band    load-queue age groups, commit and flush
of the lower leg                           flops
west leg, north edge                       region table: 4 RAMs as 2 units
west leg, northwest corner                 uncore link, FIFOs, uncore reset
                                           synchronizer
=========================================  ==========================================

A unit is two macros mirrored about an 18 um channel (MY on the west, R0 on
the east), so both macros face their M4 pins into the channel. With 2 um
halos the channel keeps 14 um of rows for the unit's read multiplexer,
write-data fanout and hold buffers, and soft blockages 3 um deep keep the
placer from packing the channel mouths. Units stand 4 um apart.

The load-queue regfile unit was first hung from the notch's lower edge, as
near the inner corner as the store-set table allowed. At W = 255 um the
table reached x = 154 um and 37.6 um up from the south edge, and the hanging
unit reached 36 um down into a lower leg 63.7 um high. The two rows of
macros then overlapped in height and stood 4 um apart, and every horizontal
route of the lower leg had to pass that gap (global-route overflow 22,779
tracks, 277% in one gcell). In line with the table on the south edge the
same netlist gave 12,078 tracks and 134%, with timing within the spread of
one floorplan to the next (run place-02).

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
of each rail every 7.5 um and M7 one every 6 um. This grid (grid H) takes
17.7% of the M6 and 23.1% of the M7 tracks, against the specification's
quarter (``scripts/check_grid_share.py`` on ``build/flow/3_pdn.def``, the
1.067 GHz grid before any added metal). The shares of the final layouts are
under "Added supply metal".

The chip feeds each rail on M7 at the points of a 30 um lattice: VDD at
(7.5 + 30i, 9.585 + 30j) um and VSS at (10.5 + 30i, 5.835 + 30j) um from the
die origin, with no point within 3 um of an edge or in the notch. The M7
strap pitch puts a strap of the right rail under every point, and the rows
put an M6 strap of the same rail there too, so each point stands on a
crossing of its own rail with its V6 array. A point's current then leaves
four ways at once. On a row between two M6 straps, as in the earlier
lattice, it first ran along one M7 strap for up to 5.8 um, which cost 7 to
12 mV at the SRAM views' load (run record grid-02).
``scripts/power_sources.py`` writes these points into the sign-off
configuration from ``flow/settings.tcl``, and the grid script stops if a row
misses its rail's M6 strap. Vias between M6 and M7 use a cut pitch of
0.34 x 0.08 um, because the default arrays break the V6 spacing rule.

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
``runs/eco-ir-01-metal.rst``). Both grades of release 1.5 draw the same
metal, with the via stacks and arrays described under "Added supply metal":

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

The escapes keep their 5 um and their M4 tracks.

Added supply metal
~~~~~~~~~~~~~~~~~~

Both grades have the same outline, macros, pins, feed lattice and grid H.
They differ in when release 1.2's metal is drawn and in what the 1.2 GHz
grade adds to it.

At 1.067 GHz the metal is drawn on the routed layout after the last ECO
pass, by a stage of its own (``8_metal``, ``routed_supply_metal`` in
``flow/settings.tcl``, ``flow/metal.tcl``). The cells under the new via
stacks move to the nearest free sites, and the router takes their nets and
the blocked wires round the metal. On the current layout the stage moved
797 cells, and its second router call ended with no marker
(``build/flow/8_metal.log`` of ``make final``). Drawn before placement, the
same metal left several hundred router markers, most of them on M6 at
x = 120 to 130 um (run record select-01).

At 1.2 GHz the grid script draws the metal before placement
(``added_supply_metal`` in ``flow/settings_1200.tcl``, ``flow/pdn.tcl``,
``flow/supply_metal.tcl``). The grade's placement at 833.3 ps leaves the
wires there enough room (run record select-01), and the grade adds metal
where its own drop at 1.2 GHz built up:

* the second VDD M6 strap of the feed row carried on at y = 10.201 um from
  x = 2 to 62 um and from 133 to 163 um, so that it runs under the whole
  south band;
* a VSS M6 strap at y = 6.451 um beside the VSS feed row, for
  ``u_ssit.bank[3]`` to ``bank[7]``, drawn in two pieces (x = 62 to
  145.9 um and 154.8 to 163 um). It leaves out ``bank[7]``, because with the
  strap over that macro's west pins (x = 146.2 um) the ECO's router did not
  close their column (run record grade-04);
* the VDD M6 strap at y = 2.085 um carried on from x = 184.9 to 210 um,
  under the bottom rows east of the load-queue channel;
* every core M5 strap that starts just above the south band's halo carried
  down over the first row above the band, with a stack to each rail of its
  net there. Without them that row drew its current along M1 and M2 from
  the channel straps, and a clock buffer in it set a VSS drop of 2.94% at
  the views' load (run record grade-03).

The metal reports of ``make final`` and ``make grade-final``
(``build/flow/8_metal/metal.rpt``, ``build/g1200/flow/3_pdn/metal.rpt``)
list what each layout holds:

==============================================  ===================  ===================
added metal (x and y in um)                     ``mdp``              ``mdp_1200``
==============================================  ===================  ===================
M5 straps beside the regfile pin escapes        all eight            all eight
VDD M6 strap at y = 2.085                       x = 167.2 to 184.9   x = 167.2 to 210.0
second VDD M6 strap at y = 10.201               x = 62.0 to 133.0    x = 2.0 to 163.0
VSS M6 strap at y = 6.451                       none                 x = 62.0 to 145.9,
                                                                     154.8 to 163.0
core M5 straps carried over the halo row        none                 23 VDD, 24 VSS
drawn                                           after routing        with the grid
==============================================  ===================  ===================

With this metal the grid takes 18.0% of the M6 tracks in ``mdp`` (densest
30 um window 19.3%) and 18.5% in ``mdp_1200`` (20.7%), and 23.1% of the M7
tracks in both (densest window 24.0%), against the specification's quarter
(``make check-layout``, ``make grade-check-layout``).

Nothing is added on M7. In both grades the stacks from the M2 rails to the
added M5 straps land each V2 cut on an M3 stub of its own width, and the V6
arrays of the added M6 straps put their cuts flush with the M7 edges, so
that the added metal does not break the stock deck's V2.M3.AUX.2 and
V6.M7.AUX.2 rules as release 1.2's stacks do. That deck passes a V2 cut
only where an M3 edge runs flush with it, so the grid generator's stack of
six cuts under one M3 pad breaks the rule at its four inner cuts. The
exact-width stack puts four cuts on M3 stubs 0.054 um apart, each 0.038 um
long for the M3 minimum area. The V6 arrays keep the 7 x 2 cuts of the
M7_M6 via rule with the columns at the M7 edges, which that rule's zero
enclosure allows. V5.M6.AUX.2 has no such way out. The deck checks only the
vertical edges of M6, which runs horizontally, so every V5 under a strap or
a wire breaks it, the grid's own included.

For release 1.3 the markers were counted on the 1.2 GHz grade's placed grid
(x = 0 to 215 um, y = 0 to 45 um, the stock deck's M2 to M7 and V2 to V6
rules, flattened shapes). Grid H alone gave 84,333 markers. Release 1.2's
metal drawn with the grid generator's vias added 2,000 V2.M3.AUX.2, 2,120
V5.M6.AUX.2 and 196 V6.M7.AUX.2 markers, and the grade's metal with the
exact-width vias added 5,360 V5.M6.AUX.2 markers and none of the other two.
They have not been counted again on the release 1.5 layouts. These rules
are outside what sign-off judges.

IR budget
~~~~~~~~~

The specification allows a static drop of 3% per rail (21 mV at the typical
corner's 0.7 V), with each 1R1W macro at 1.8 mW and each single-port macro
at 2.2 mW (26.8 mW in all, estimates) and the logic at its workload power.
The 1.2 GHz grade is held to 2.5% (17.5 mV), with that SRAM load scaled with
frequency to 2.02 and 2.47 mW (30.1 mW). The feed points are taken as ideal
sources, so the chip's own drop to them adds to the block's. The sign-off
configuration loads each SRAM with its Liberty view's own power on the
workload instead, a load well above the specification's, and the grid was
sized against both. The views give 5.87 mW for each 1R1W and 3.00 mW for
each single-port macro at 1.067 GHz (70.7 mW in all), and 6.59 and 3.36 mW
at 1.2 GHz (79.3 mW). The grids and lattices tried and their figures are in
the run records grid-01 and grid-02.

On the final layouts the own IR check reads the drops below (``make
integration-figures`` and ``make grade-integration-figures``, which bring it
up to date). Both loads rest on estimated SRAM power.

=====================  ==========  ==========  ============  ============
SRAM load              ``mdp``     ``mdp``     ``mdp_1200``  ``mdp_1200``
                       VDD         VSS         VDD           VSS
=====================  ==========  ==========  ============  ============
specified              1.78%       1.79%       1.74%         2.15%
the SRAM views' own    2.48%       2.38%       2.43%         2.47%
=====================  ==========  ==========  ============  ============

Clocks
------

``clk_core`` enters near the middle of the south edge (x = 136.72 um),
through the store-set channel nearest to it, and ``clk_uncore`` on the north
edge of the west leg (x = 3.08 um). Every flop except the reset
synchronizers and the first stages of the synchronizers becomes an SDFH scan
flop after the floorplan, 9,550 of the 9,576 flops in both grades (``make
check-floorplan``). Clock gates are ICG cells with their test enable on
``scan_en``, 114 in each grade (final DEF):

==========================================  =====
gated group                                 gates
==========================================  =====
load-queue entry                            72
last-store group of eight sets              16
FIFO word, and the read side of each FIFO   18
prediction stage, P1 to P3                  3
violation stage, V1 to V4                   4
training                                    1
==========================================  =====

The port registers (predictions, rollback, the pin flops of every input)
stay on the free-running clock, so they share the tree's ungated branches
and sit near its mean arrival.

The trees are built with LVT buffers and clock wires on M5 and M6, with the
SRAM clock pins taken off the nets first. On the final layouts 98.7%
(``mdp``) and 98.6% (``mdp_1200``) of the clock wire length lies on those two
layers (``make check-layout``, ``make grade-check-layout``). In the
1.067 GHz grade no leaf cluster spans more than 40 um
(``cluster_max_diameter`` in ``flow/settings.tcl``). Without the bound a
leaf buffer drove two registers of one load-queue entry 78 um apart, and the
far one had 68 ps of clock slew at the typical corner, where 60 ps is
allowed. With it the register clock pins read at most 34.7 ps there (run
record cts-02, run cts-04). The 1.2 GHz grade leaves its clusters unbounded,
since its layout meets the limit with them (signoff-13), and clocks the
registers of ``u_lq.removed_q`` and ``u_lq.lq_match_q`` one buffer later on
purpose (useful skew, ``flow/settings_1200.tcl``, run record grade-02).

After the tree each SRAM hangs on the register leaf nearest to it through a
buffer of its own. Hung straight on the leaves, their 25 fF pins had slowed
the clock edge at the registers beside them to 197 ps (run record
route-07). The buffer stands 1 um beyond the SRAM's pin escape. It switches
every cycle, and inside the escape, where the rows have no strap, it had set
the worst VDD drop of the block (run record grid-01).

The tree stage's own estimate puts the registers of ``clk_core`` at
271 to 285 ps with 13.3 ps of skew in ``mdp``, and at 256 to 273 ps with
17.4 ps in ``mdp_1200``, against the tree's limit of 25 ps
(``build/flow/6_cts.log``, ``build/g1200/flow/6_cts.log``). The final
layouts are timed with their extracted parasitics, propagated clocks and no
on-chip variation derates, and each register clock pin is taken midway
between its early and late arrival (``make integration-figures``, ``make
grade-integration-figures``):

.. list-table:: Arrival at the register clock pins, min / mean / max and skew (ps)
   :header-rows: 1

   * - corner
     - clock
     - registers
     - ``mdp``
     - skew
     - ``mdp_1200``
     - skew
   * - SS
     - ``clk_core``
     - 9,345
     - 256.7 / 273.8 / 320.6
     - 63.9
     - 239.4 / 254.6 / 289.0
     - 49.6
   * - SS
     - ``clk_uncore``
     - 231
     - 105.8 / 107.6 / 109.4
     - 3.6
     - 101.8 / 104.3 / 106.4
     - 4.6
   * - FF
     - ``clk_core``
     - 9,345
     - 147.7 / 161.3 / 200.0
     - 52.3
     - 144.8 / 154.6 / 181.4
     - 36.6
   * - FF
     - ``clk_uncore``
     - 231
     - 61.7 / 63.0 / 64.5
     - 2.8
     - 58.7 / 60.9 / 62.3
     - 3.6

The skew is the spread from the earliest to the latest register. In
``mdp_1200`` the latest registers of ``clk_core`` are those of
``u_lq.lq_match_q``, which the useful skew clocks late. The SRAM clock pins
and the port registers are in the integration notes (Integration notes,
"Clocks").

Scan chains are stitched by location after the first global placement.
There are 16 chains on ``clk_core`` of 583 or 584 flops and one of 218
flops on ``clk_uncore``, the same in both grades (``make check-layout``,
``make grade-check-layout``). Each chain keeps the flops of one clock branch
together, which took the hold buffers of the first tree from 3,805 to 1,589
(run record cts-01). For the current layouts the tree stage inserted 1,510
hold buffers in ``mdp`` and 1,654 in ``mdp_1200`` (``6_cts.log``).
