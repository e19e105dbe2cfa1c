1.2 GHz grade, attempt 3: straps over the halo row
==================================================

Attempt 2 (``runs/grade-03-supply-metal.rst``) met timing but missed the
drop goal at one cell of the first row above the south band. This attempt
adds ``extend_straps_over_halo`` to the grid script: every core M5 strap of
either rail that starts just above the south band's halo is carried down
to 0.3 um below the halo's top, with a stack to each rail of its net there
(23 VDD and 24 VSS straps). Everything else is attempt 2's. Build
``build/g1200`` from commit 262f818.

==========================================  ================================
figure                                      attempt 3
==========================================  ================================
after the clock tree (estimate)             +0.1
after global route repair                   -14.6, hold +10.1
routed, before the ECO                      +26.5, hold +9.1, 3 slew, 5 markers
ECO                                         not finished
==========================================  ================================

The routing stage left five end-of-line markers on M2 at two cells (x =
61.7 and 131.4 um). The ECO took up the wires of 38 nets for the slew
violations, the hold repair and the markers, and its first detailed route
call ended with 56 violations, most of them on M5 and M6 in the column of
``u_ssit.bank[7]``'s west pins (x = 145 to 150 um, y = 10 to 20 um), the
column where attempt 1's ECO had stalled. The second call swung between 7
and 37 violations for 11 minutes and was stopped.

Two M6 straps that the grade adds cross that column, the VDD strap at
y = 10.201 um and the VSS strap at y = 6.451 um, besides grid H's own. In a
separate build of the grid alone, the route did not close with both over
``bank[7]`` either, and closed with the VSS strap left out there.

Decision
--------

Attempt 4 leaves the VSS strap at y = 6.451 um out over ``bank[7]``
(x = 145.9 to 154.8 um), and caps each detailed route call of the ECO at 10
iterations (``eco_route_end_iter``), so that a call that no longer
converges leaves its markers to the ECO's marker rounds, which move the
cells at the markers and route their nets again.
