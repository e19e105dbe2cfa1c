1.2 GHz grade, attempt 4: the grade's layout
============================================

Attempt 3 (``runs/grade-04-halo-row.rst``) stalled in the ECO's detailed
route in the column of ``u_ssit.bank[7]``'s west pins. This attempt leaves
the added VSS M6 strap at y = 6.451 um out over ``bank[7]`` (x = 145.9 to
154.8 um) and caps each detailed route call of the grade's ECO at 10
iterations (``eco_route_end_iter``). Everything else is attempt 3's. It was
built at commit 63c42a5 in a clean checkout at 7 threads, and built again
from scratch at 74a1bee, which changes only a comment of the constraints;
the final DEF (SHA-256 ``17d1364d...`` at 63c42a5) is this attempt's
layout, the one that is signed off.

Timing
------

==========================================  ================================
figure                                      attempt 4
==========================================  ================================
after the clock tree (estimate)             +32.0, hold +10.0
after global route repair                   -23.4, hold +10.1
routed                                      0 violations after the second call
routed, before the ECO                      +17.4, hold +6.5, 3 slew violations
after the ECO (two passes)                  +17.4, hold +8.9, no slew violation
router markers after the ECO                0
SLVT share                                  25.1%
==========================================  ================================

Both ECO passes routed their nets again with no violation in the first
call. Worst path of each class on the final layout (``make
grade-path-classes-final``):

==================================  ==========  ==========  ==========
class                               release     attempt 0   attempt 4
                                    1.1
==================================  ==========  ==========  ==========
commit age compare                  +65.4       +4.6        +17.4
violation select                    +94.1       +39.7       +78.2
CAM compare                         +125.1      +20.9       +67.8
register to register                +65.4       +4.6        +17.4
into an SRAM input                  +80.5       +14.6       +30.0
after the store-set read            +371.1      +229.7      +256.4
inside from ``sta_*``               +114.9      +102.2      +93.8
inside to ``rbk_*``                 +154.5      +145.3      +133.7
==================================  ==========  ==========  ==========

The 1.067 GHz figures are at 937.2 ps and the grade's at 833.3 ps. The
worst path is still the commit age compare, now from
``u_lq.cmt_commit_seq_q[1]`` into ``u_lq.removed_q[6]``.

Static drop and grid
--------------------

``make grade-check-ir`` with the grade's workload run (105.2 mW, 79.3 mW of
it in the SRAMs' views, an estimate):

===========================  =====================  =====================
load                         VDD                    VSS
===========================  =====================  =====================
specified, scaled to 1.2 GHz 1.55% (10.9 mV)        1.72% (12.0 mV)
the SRAM views' own          2.31% (16.2 mV)        2.31% (16.2 mV)
===========================  =====================  =====================

Both worst points at the views' load are the clock buffer
``clkbuf_0__009896_`` at (143.2, 15.4) um, just west of ``bank[7]``'s pin
escape. The grid takes 18.5% of the M6 tracks (densest 30 um window
20.7%) and 23.1% of the M7 tracks (24.0%), with nothing added on M7
(``make grade-check-layout``).

Result
------

Every class closes with at least 17.4 ps, hold with 8.9 ps, and both rails
are within the 2.5% goal at both loads in the own check. This layout goes to
sign-off (``runs/signoff-09-whole.rst``).
