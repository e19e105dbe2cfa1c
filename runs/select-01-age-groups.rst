Oldest-violator select: age groups and the layouts of both grades
=================================================================

The violation select now names the oldest younger overlapping load by tag
(design review D1), and the link raises up two edges after clearing its
pointers (D2). This record covers the select's three forms and the layout
runs that decided the flow settings of both grades. Every run was at full
size, from the flow's own synthesis, on the development build.

Select forms
------------

==================================  ===========  ==========  =================================
form                                synthesized  cell area   first layout
                                    cells        um2
==================================  ===========  ==========  =================================
released: first match from the      62,580       12,729      releases 1.1 and 1.3
head, merge by position
one age matrix over 72 entries      80,113       14,937      1.067 GHz: global route 29,217
(2,556 bits, 144 tag compares)                               gcell-edge overflow, stopped
four groups of 18 consecutive       65,740       13,246      1.2 GHz: global route 30 edges
positions                                                    short; 1.067 GHz: 566 markers
                                                             after routing
four groups by position modulo 4    66,471       13,194      both grades routed (below)
(612 bits, 72 tag compares)
==================================  ===========  ==========  =================================

The full matrix added 2,561 flops and about 15,000 other cells, and its
placement filled the lower leg and the channels of the south band; global
routing ended with three times the released layout's overflow. Groups of
consecutive positions cut the matrix to 612 bits, but each entry still
compared its tag with both new loads. Taking the groups by position modulo 4
puts the two loads of a bundle in different groups, so each entry compares
with one new tag and each bit has one writer per edge. On the 1.2 GHz
grade this took global routing from 30 (and, at 22% track reserve, 71) gcell
edges short of tracks to none.

Placed timing of the select at 1.2 GHz (``make grade-path-classes-placed``):
the V2 class has +84.6 ps with the contiguous groups; before repair the
worst endpoint was ``u_violation.v2_tag_q[1][6]`` at -157 ps, which sizing
and buffering took to positive slack. The grade's useful skew on
``v2_tag_q`` was dropped, since V2 no longer needs the borrowed time.

Layouts
-------

Each attempt ran from synthesis to its final stage on the development
build, at 8 threads (1.067 GHz) and 7 threads (1.2 GHz). "Markers" are the
router's violations after the stage named.

=====  =========  ==========================================  ==============================================
grade  select     flow                                        result
=====  =========  ==========================================  ==============================================
1.067  matrix     release 1.2's metal and the grade's straps  global route overflow 29,217, 3 times the
                  in the grid, 25% track reserve              released layout's; stopped
1.067  runs       the same                                    566 markers after routing, most on M6 at
                                                              x = 120 to 130 um; the ECO left 714; stopped
1.2    runs       release 1.3's flow                          global route 30 gcell edges short of tracks
1.2    runs       without the useful skew on ``v2_tag_q``     still short; stopped at global route
1.2    runs       22% track reserve                           71 edges short; stopped
1.2    modulo     22% track reserve, no skew on ``v2_tag_q``  0 short; 19 markers after routing, 0 after
                                                              the ECO; setup +43.7 ps, hold +9.2 ps
1.067  modulo     no added metal, 25% reserve                 20 markers after routing, 0 after the ECO;
                                                              setup +27.3 ps; the second ECO pass left
                                                              ``rebuffer5502/A`` at 374.8 ps against a
                                                              320 ps slew limit (a net rerouted round the
                                                              south band, 40 fF); own IR at the views'
                                                              load 3.24% and 3.27%, over 3%
1.067  modulo     metal in the grid, 22% reserve              611 markers after routing; the ECO's marker
                                                              rounds went from 599 to 683 to 731; stopped
1.067  modulo     no added metal, 22% reserve                 526 markers after routing; the ECO left 370;
                                                              stopped
1.067  modulo     25% reserve, third ECO pass, release 1.2's  20 markers after routing, 0 after the ECO;
                  metal after routing (``flow/metal.tcl``)    10 straps routed round in one call with 0
                                                              markers; setup +27.1 ps, hold +9.9 ps, no
                                                              slew violation
=====  =========  ==========================================  ==============================================

The 1.067 GHz attempts with metal before placement failed where the
1.2 GHz grade's succeeded because the two placements differ: the grade's
timing-driven placement at 833 ps leaves the column at x = 120 to 130 um,
over the store-set regfile ``u_ssit.bank[6]``, less full, and at 1.067 GHz the added M6
straps in the south band took the tracks that the wires out of that column
needed. Drawn after routing, as release 1.2 did on release 1.1's layout,
the same metal costs one router call. The 1.2 GHz grade keeps its metal in
the grid script, where its own IR figures were set (release 1.3).

Final layouts (flow's own extraction)
-------------------------------------

================================  ==================  ==================
figure                            1.067 GHz           1.2 GHz
================================  ==================  ==================
setup, hold                       +27.1, +9.9 ps      +43.7, +9.2 ps
router markers, slew violations   0, 0                0, 0
V2 path class (select)            +156.4 ps           +127.0 ps
CAM compare class                 +101.6 ps           +55.8 ps
starting, placed utilization      59.95%, 63.4%       59.6%, 62.6%
SLVT share                        19.0%               17.5%
grid share of M6, M7 tracks       18.0%, 23.1%        18.5%, 23.1%
own IR, views' load (estimate)    2.63%, 2.39%        2.43%, 2.47%
own IR, specified load            1.82%, 1.86%        1.74%, 2.15%
final DEF SHA-256                 ``bfc9df98...``     ``b154fb2b...``
================================  ==================  ==================

Release 1.1 had +66.2 ps of setup at 1.067 GHz and release 1.3 +17.4 ps at
1.2 GHz. The 1.067 GHz figure is now set by the store-set regfile's read
address from ``u_issue.p0_st_pc`` (+27.1 ps), not by the select. The IR
limit is 3% at 1.067 GHz and the grade's 2.5% at 1.2 GHz (own checks,
``make check-ir`` and ``make grade-check-ir``).

Not checked here: the layouts' stock DRC markers on the added metal, which
were counted for releases 1.2 and 1.3 only; and whether the 1.067 GHz
layout would route with the grade's straps too, which would bring its drop
nearer the grade's.
