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

ci-02: the status-and-clear lanes (commit 77f5ac7)
--------------------------------------------------

The checks of release 1.4 joined the lanes: the copy's function groups in
both configurations, the configuration and case checks and the module bench
with its bad case in the foreground, and each grade's status-and-clear ECO
in a lane of its own, started once its start layout is built (the 1.2 GHz
one after the grade's flow, the 1.067 GHz one after the IR ECO's route
check). The IR ECO's new bad case joined lane 3. One run of ``.ci/run`` on
a clean clone of ``77f5ac7`` with an empty ``build/`` and an empty HOME;
work on another build (layout ECOs, views and equivalence at 8 threads) ran
beside it for most of the run.

Result: 63 passed, 0 failed, 33.1 minutes (1,988 s with the set-up of
``.ci/run``):

===========================================  ========  ==========
step                                         minutes   ended at
===========================================  ========  ==========
synthesis                                    0.3       0.3
checks without layout, release 1.4 last      12.3      12.6
1.067 GHz flow to fill, GDS and picture      19.3      19.6
grade's flow to detailed routing             22.1      22.4
1.2 GHz ECO lane, grade's equivalence last   9.4       31.8
1.067 GHz ECO lane, equivalence last         about 6   30.6
lane 3: IR ECO to its views' check           13.5      33.1
===========================================  ========  ==========

The fork of a lane was provoked once with stand-in commands: with the
grade's flow failing, the seven checks of the 1.2 GHz ECO lane printed as
not run and failed; with ``clear-route`` failing, the rest of its lane ran
and the run failed (63 checks, 9 failed, exit 1).

Later commits changed the ECO script's choice and place of cells only; the
targets that CI runs on it passed on the build of those commits (``make
clear-1200-eco``, ``clear-1200-check-route``, ``clear-1200-check-timing``,
``clear-1200-equivalence`` and the same at 1.067 GHz), not in a second dry
run of ``.ci/run``.

ci-03 and ci-04: release 1.5
----------------------------

``.ci/run`` on a clean clone of ``5162b2c`` with an empty HOME (ci-03): 41
checks passed and one failed, in 66.1 min. The failure was the IR check's
bad case: with release 1.2's metal in the layout, every second M6 strap
taken out left the specified load at VDD 2.76%, under 3%. ``a56ac60`` holds
both loads to the limit, and the bad case then fails on all three stripped
layouts. The 1.067 GHz flow now takes about 47 minutes of the run, most of
it in the first ECO pass's router calls.

On a clean clone of ``495d062`` (ci-04), every check that needs no 1.067 GHz
layout passed; the 1.067 GHz flow was stopped in its supply metal stage by
a process kill meant for a development run. The flow was resumed by hand in
the same clone, and the final DEF came out byte-equal to the development
build's (``4d0959b1...``); then the lane checks were run one by one there:
floorplan, frozen-outline bad case, layout, picture bad case, flow timing,
IR and its bad case, equivalence, four-state and scan runs, views, their
checks and bad case, and early sign-off, all passed. No uninterrupted run of
``.ci/run`` at the last commit was made.

ci-05: release 1.5 with bounded clock clusters
----------------------------------------------

``.ci/run`` on a clean clone of ``11d92cf`` with an empty ``build/`` and an
empty HOME, timed with ``/usr/bin/time``: 42 checks passed and none failed,
in 38.5 minutes (peak resident set 3.0 GB). Both final DEFs came out equal
to those that signoff-14 signed off (``02bc3cb9...`` at 1.067 GHz,
``b154fb2b...`` at 1.2 GHz), so the comment changed in
``flow/settings.tcl`` after ``8d0563f`` changed no layout. The 1.067 GHz
flow took 33.5 minutes of the run (detailed route 3.8, first ECO pass 12.9,
second and third 2.4 and 2.3, supply metal stage 5.1), and the checks on
its layout the last 4 minutes; the 1.2 GHz grade's flow took 10.4 minutes
beside it. Against ci-03's 47 minutes of 1.067 GHz flow, the difference
was not traced to one stage.
