Static IR drop at the SRAM views' own load
==========================================

Once the locked configuration loaded each SRAM with its Liberty view's own
power (5.87 mW for each regfile, 3.00 mW for each RAM, on the workload), the
command's ir check ran on grid H and read VDD 3.565% at ``input13027``
(182.79, 2.43) and VSS 3.716% at the centre of ``u_ssit.bank[0]``
(7.37, 18.72), over the 3% limit (grid-01, "The command's check against
ours"). This record follows the drop at that load down to a lattice that
meets it on grid H's own layout.

Cause
-----

Both measures agree on where the drop builds up. Our check, with one
layer at a time made a thousand times less resistive, gave this at the
views' load on grid H (worst point of each rail, mV):

=====  =======  ====  ====  ====  ====  ====  ====  =====
rail   as laid  M7    M5    M6    V6    M4    V5    V4
=====  =======  ====  ====  ====  ====  ====  ====  =====
VDD    25.1     12.5  18.0  19.3  22.9  24.9  24.7  25.0
VSS    27.2     13.1  19.3  20.7  24.5  26.6  26.8  27.1
=====  =======  ====  ====  ====  ====  ====  ====  =====

Half of the drop lay in M7, and little between a macro's injection node
and its M4 pins (M4 and V4 together under 1 mV). M7 carries no current
sideways, so an ideal M7 helps only by turning every strap into a feed
point. The command's own currents (``ir/VSS.current.csv`` and
``ir/VDD.current.csv`` of its run) show why: every feed point stood
between two M6 straps of its rail, so its whole current first ran along one
M7 strap to the nearest V6 array. The VSS point at (22.5, 15) um sent
5.9 mA 1.7 um south and 2.9 mA 5.8 um north, which on a 0.544 um strap of
0.401 ohm a square is 6.9 and 12.1 mV. The VDD point at (187.5, 15) um
gave 10.9 and 7.6 mV the same way. The worst VSS point, the west store-set
regfile, also had its nearest VSS point 15 um away, and the worst VDD point,
the bottom rows between the load-queue regfiles, lies in the pin escape,
whose rows get no core M5 strap.

Screening
---------

Each change was first judged by our own check at the views' load on a copy
of the routed grid-H layout whose grid was rebuilt (about 40 s), and the
best by the command's own ir check (``--only ir`` on a scratch copy of the
configuration that names the copy and its feed points). The specified load
was not run on the copies.

=====  ==========================================================  ===========  ===========
name   change from grid H                                          VDD (mV)     VSS (mV)
=====  ==========================================================  ===========  ===========
H      none                                                        25.1         27.2
P1     M6 straps of both rails in pairs 0.1 um apart, one pair     19.9         25.9
       on each feed row (15 um)
P3     P1, VSS columns 3 um east of VDD (10.5 + 30i)               19.9         23.9
P2,P4  P1, VSS columns at 4.5 or 16.5 + 30i                        19.9         25.1, 25.2
P5     P3, extra M6 pairs in the macro grids                       122          127
X1     P3, pin escape 3 um                                         19.3         19.2
X2     P3, feed rows at 12 um (grid J)                             19.6         19.2
X3     P3, M6 every 6 um                                           19.5         18.6
Y1-3   X2 with VSS columns at 4.5, or rows at 10.5 or 13.5 um      19.6         19.3 to 21.1
K1,K2  M6 as in H but phased from the rows, VSS rows 3.75 um       22.8         25.3, 25.1
       from the VDD rows
L1-3   M6 as in H moved 0.165 um, both rows on straps of their     20.6 to 21.1 21.3 to 24.5
       rails
F1     grid H unchanged, VDD points at (7.5 + 30i, 9.585 + 30j)    20.4         20.2
       and VSS at (10.5 + 30i, 5.835 + 30j)
F2-7   F1 with other rows or columns                               20.4 to 21.6 20.2 to 21.1
=====  ==========================================================  ===========  ===========

P5 is a broken grid, not a result: with M6 in the macro grids, the grid
generator cut the core M6 straps over the macros and the macros lost their
path to M7.

Grids and lattices routed
-------------------------

J (X2): the M6 pairs on feed rows at 12 um with the VSS columns 3 um east.
The command read VDD 2.643% at ``rebuffer10854`` (104.38, 29.43) and VSS
2.693% at ``clkbuf_leaf_144_clk_core`` (182.63, 3.24) on the rebuilt copy.
The routed run (eight threads) left 412 router markers after three detailed
routing calls, against two for grid H, and the ECO stage stopped at 41
markers over three calls, so we stopped it. The markers were signal shorts
and end-of-line faults on M6 (over 200 of 412) in the lower leg's west part,
x = 140 to 170 um and y = 10 to 40 um, over the last store-set and first
load-queue regfiles. Global routing had already found that area the most
congested of the die on grid H (horizontal overflow, 9,985 tracks in all),
and J raised the overflow to 11,437 tracks. J takes the same share of M6
tracks as H (17.6% against 17.7%), so we found no single cause in the grid,
and did not try J again.

F1 (kept): grid H's metal is not changed at all. Only the chip's lattice
moves, so that each feed point stands where an M6 and an M7 strap of its
own rail cross. The VDD rows fall on the VDD M6 straps at 9.585 + 7.5k um
and the VSS rows on the VSS straps at 5.835 + 7.5k um, and the columns are
7.5 and 10.5 + 30i um. The grid script checks that every row meets a strap
of its rail. The flow rebuilt from the new settings gives a final DEF equal
byte for byte to grid H's (``make final`` at eight threads), so routing,
timing, DRC and LVS are those of release 1.0.

===========================  =====================  =====================
F1 (final layout of H)       VDD                    VSS
===========================  =====================  =====================
command, views' load         2.798% (19.6 mV) at    2.592% (18.1 mV) at
                             ``input13027``         ``clkbuf_leaf_144_
                             (182.79, 2.43)         clk_core`` (182.63,
                                                    3.24)
own check, views' load       2.92% (20.41 mV) at    2.88% (20.17 mV) at
                             (182.95, 1.35)         (182.95, 3.24)
own check, specified load    2.10% (14.67 mV)       2.27% (15.92 mV)
===========================  =====================  =====================

The own check reads 0.12 points (VDD) and 0.29 points (VSS) above the
command, at the same places, within the 0.3 points that we allow the
stand-in. On grid H the differences were 0.02 and 0.17 points.

Timing, from the flow's extraction of the final layout, is that of release
1.0 (setup +66.2 ps at SS, hold +10.2 ps at FF). The grid still takes 17.7%
of the M6 and 23.1% of the M7 tracks. The densest 30 um window takes 19.1%
of M6 (y = 61.7 to 91.7 um) and 24.0% of M7 (x = 133.9 to 163.9 um), so no
window passes 25% (``make check-layout``).

What is left
------------

Every worst point now lies in the bottom rows between the load-queue
regfiles, inside their pin escapes, and the margin at the views' load is
0.2 points. Those rows would gain from an M6 strap of each rail near the
bottom edge or from a narrower escape, and grid F of grid-01 (escape 3 um)
did not route clean. The lattice's phase is now a condition on the chip:
its feed points must land where ``signoff/mdp.power.toml`` puts them.
