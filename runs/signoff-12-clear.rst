signoff-12: first sign-offs of the status-and-clear layouts
===========================================================

Whole sign-offs of release 1.4's two layouts, one at a time. Each ran on a
build that was not empty at the start, so none of them stands for a clean
checkout: the 1.2 GHz runs on the build of the CI dry run ci-02
(``/work/clean4``, a clone of ``77f5ac7`` updated to the commit named),
the 1.067 GHz run on the development build.

Attempt 1: parasitics (commit ``7a75731``, views of ``cfc26df``)
------------------------------------------------------------------

``make signoff-1200-clear`` passed every own check of the target (route,
layout, timing goals, IR at both loads, four-state and scan runs,
equivalence with the copy, the twelve released cases on the ECO netlist,
views), and the command then failed one group::

    FAIL  parasitics   0 of 3 items passed, 841 s
            fail SS: 90 of 80542 loaded nets have no or partial parasitics
            (unrouted or open?): eco_clear_any_high, eco_clear_any_low_1, ...

The groups that had ended by then passed (lock, rebuilt, size, placement,
design, bench, grid, coverage, mutants, macros, LVS, electrical, slack,
corners), and the run was stopped there. Every failing net had the name of
the cell that drives it. The flow's own extraction had read them, and LVS
had found them connected; the names are the one thing that these nets
share. Commit ``dfe58eb`` names each new net ``eco_clear_<role>_net``, and
``signoff run signoff/mdp_1200_clear.toml --only parasitics`` on the
rebuilt layout then passed (``PASS parasitics 3 of 3``).

Attempt 2: the 1.2 GHz layout (commit ``dfe58eb``)
---------------------------------------------------

``make signoff-1200-clear SIGNOFF_CLEAR_FLAGS=--record`` on the build of
ci-02, the clone updated to ``dfe58eb``: the ECO stage and everything after
it ran again, then every own check of the target and the command, in
4,088 s of wall time. Every own check passed (route, layout, timing goals,
IR at both loads, four-state run, scan shift through 17 chains, equivalence
with the copy, the twelve released cases on the ECO netlist, views and
their checks), and::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 503 s
    PASS  frozen       5 of 5 items passed, 618 s
    PASS  parasitics   3 of 3 items passed, 873 s
    PASS  slack        69 of 69 items passed, 879 s
    PASS  ir           2 of 2 items passed, 1251 s
    PASS  drc          3 of 3 items passed, 1361 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdp_1200_clear: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held placement, clock tree, pins, pin order and outline
to release 1.3's final DEF (``17d1364d...``); the ECO's final DEF has
SHA-256 ``38a0afba41dcf0cc...``.

==============================  ==================  ==================
figure                          release 1.3         ``mdp_1200_clear``
==============================  ==================  ==================
setup slack (goal 12 ps)        +17.418 ps          +17.420 ps
hold slack (goal 8 ps)          +8.862 ps           +8.862 ps
static drop (goal 2.5%)         2.345%              2.345%
max_delays (goal 0.8333 ns)     0.833 ns            0.833 ns
power (estimate)                105.09 mW           105.09 mW
synthesized cells               61,835              61,799 (the copy)
cell area                       9,237.8 um2         9,246.1 um2
timed endpoints                 58,184              58,185
==============================  ==================  ==================

This run was made with ``--record`` and is no ``--release`` run; a plain
run and the ``--release`` run on a clean checkout remain to be made.

Attempt 3: the 1.067 GHz layout (commit ``2b0a354``)
----------------------------------------------------

The own checks of ``make signoff-clear`` ran one by one on the development
build, on the layout of ``dfe58eb``'s ECO script (layout, route, timing
goals, IR at both loads, four-state run, scan shift, equivalence, the
twelve released cases, views and their checks; all passed), and then
``signoff run signoff/mdp_clear.toml --record`` on the same build, in 2521 s::

    PASS  rebuilt      7 of 7 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 414 s
    PASS  frozen       5 of 5 items passed, 680 s
    PASS  parasitics   3 of 3 items passed, 851 s
    PASS  slack        69 of 69 items passed, 857 s
    PASS  ir           2 of 2 items passed, 1406 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mdp_clear: 30 passed; not applicable: antenna, levels, faults, record

Figures: setup +66.092 ps, hold +10.233 ps, drop 2.278%, power 92.47 mW (estimate), synthesized
cells 62695, max_delays 0.937 ns. The
goals are release 1.2's (setup at least 60 ps, hold at least 8 ps, drop at
most 2.5%). This run was made with ``--record`` and is no ``--release`` run.
