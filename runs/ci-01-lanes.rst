ci-01: CI in lanes
==================

Two runs of ``.ci/run`` on this machine (15 cores, 47 GB), each on a clean
clone of ``main`` with ``build/`` empty and an empty HOME, timed with
``/usr/bin/time``. The 1.067 GHz flow runs at 8 threads and the 1.2 GHz
grade's at 7, as the make targets pin them.

Serial order (commit 71a945c)
-----------------------------

The checks one after another, with only the grade's flow in the background
from synthesis on, and the grade's checks at the end: 44 passed, 62.7
minutes. The grade's flow ended after 21 minutes and then waited; the
1.067 GHz flow through detailed routing took 15.3 minutes, and the checks
on its layout 30 minutes one after another (views 5.1, early sign-off 4.4,
IR check and its bad cases 4.8, the IR ECO and its checks 12.8).

Lanes (commit 34a83ff)
----------------------

``scripts/ci_checks.py`` runs synthesis, then side by side the grade's flow
with its checks, the 1.067 GHz flow through fill, GDS and picture, and in
the foreground the checks that need no layout; once the 1.067 GHz flow has
ended, three lanes on its layout (layout checks, early sign-off,
equivalence and netlist runs; views and IR check; the IR ECO with its
checks and views). The 1.067 GHz flow makes every file that those lanes
share before they start.

Result: 44 passed, 0 failed, 35.1 minutes. The last 12 minutes of a whole
sign-off of the 1.2 GHz grade (signoff-10, on another clone) ran beside the
first 12 minutes of this run, so its first steps took longer than alone.
The 1.067 GHz flow's step now also streams the GDS, which the serial order
made in its views step (views took 5.1 minutes there and 1.6 here):

===========================================  ========  ==========
step                                         minutes   ended at
===========================================  ========  ==========
synthesis                                    0.3       0.3
checks without layout (foreground)           7.0       7.3
1.067 GHz flow to fill, GDS and picture      22.7      23.0
grade's flow to detailed routing             25.3      25.7
grade's checks, early sign-off last          5.9       31.6
lane 1: layout checks to scan bad case       9.0       32.0
lane 2: views to IR bad case                 9.3       32.3
lane 3: IR ECO to its views' check           12.1      35.1
===========================================  ========  ==========

A check that cannot run because synthesis or the 1.067 GHz flow failed is
printed as FAIL with the reason and counted as failed; a name that
``--only`` does not know fails the run. Both failure paths were provoked
once in a scratch folder, with the script's steps replaced by ``false``
and ``true``: a failed synthesis printed all 43 other checks as not run
and failed (exit 1); a failed 1.067 GHz flow printed the layout lanes'
checks as not run and failed, while the grade's lane and the checks
without layout ran (exit 1); with every stand-in passing, exit 0. Neither
failure was met in a real run.
