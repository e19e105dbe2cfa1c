Position of the load queue RAM
==============================

The two regfiles of ``u_lq_ram`` were first hung from the notch's lower edge,
as close to the inner corner as the store-set table allows. The store-set
table's four units end at x = 154 um and reach 37.6 um up from the south
edge, while the hanging unit reached 36 um down from the notch edge of a
lower leg that is 63.7 um tall. The two macro rows therefore overlapped in
height by about 10 um and stood 4 um apart. Macros block M1 to M4, so every
horizontal M2 and M4 route between the west half of the lower leg (above the
store-set table) and its east half (below the hanging unit) had to pass that
gap.

The report stage now runs a global route for congestion. On the hanging
position its table ended in::

    Total          2868607       1300763           45.34%            15 / 15 / 22779

and the router named the gcell at (158.5, 38.8) um, filled to 277% of what
detailed routing can take, as the tightest area. That is exactly the gap. We moved the unit onto the south edge,
in line with the store-set table, which leaves the upper 26 um of the lower
leg free of macros from the west edge to the east edge. The load address pins
now sit over the unit, on M5, which the regfile does not block.

All three runs below used the same netlist (66,746 cells) and the same scripts,
with a second timing repair after legalization. That repair was added in the
same round: the first legalization moved one cell by 56.5 um and left a
65.8 ps violation on a path that repair had closed.

The columns are the unit hung from the notch (A), on the south edge (B),
and on the south edge with the macro straps of the last paragraph (C).

================================  ==========  ==========  ==========
Figure                            A           B           C
================================  ==========  ==========  ==========
WNS (ps)                          -23.7       -22.6       -13.4
TNS (ps)                          -45.5       -97.8       -24.0
setup violations                  2           10          2
global route overflow (tracks)    22,779      12,078      15,509
tightest area                     277%        134%        138%
gcell edges without a free track  4,864       0           not reported
================================  ==========  ==========  ==========

The timing differences between the columns lie within what placement changes
from one floorplan to the next. The overflow does not: the hanging position
has edges with no free track left, which detailed routing cannot close.

The macro supply straps on M5 were then set at 4 um, two per net on each
regfile, in place of 2 um. At 2 um they blocked about 38% of the M5 tracks
over the macros, which the load address pins and the uncore link pins cross.
The overflow moved within the spread between placements, and the tightest
area moved to the inner corner of the L at (127.7, 61.6) um, where all
traffic between the two legs passes.

Not checked
-----------

The overflow is that of the global router's adjusted capacity (0.25 on
M2 to M7), before any detailed routing. The density and congestion at the
channel mouths were read from the report's density map and the router's
tightest area only. The plan places the unit at the inner corner of the
notch, which cannot hold at this W, and should be updated.
