signoff-09: whole sign-off of the 1.2 GHz grade
===============================================

``make signoff-1200 SIGNOFF_FLAGS=--record`` on a clean checkout of
74a1bee, updated to c0ebc29 before the command started (later commits
change documents, run records and the CI script only), with an empty
``build/`` at first: the grade's flow from synthesis to GDS at 7 threads,
the project's own checks on it (layout, route, flow timing, floorplan,
stack, four-state netlist run, scan shift through every chain, IR at both
loads, views and their checks), then ``signoff run
signoff/mdp_1200.toml --record``. The grade's final DEF has SHA-256
``17d1364d...``, as in the first clean build of attempt 4 at 63c42a5.

Result
------

``SIGNOFF PASS mdp_1200: 30 passed; not applicable: antenna, levels,
faults, record`` (record is not compared on the run that writes it; this
run wrote the grade's 16 figures to ``runs/signoff.csv`` under
``mdp_1200``). The own checks all passed, but the scan shift run among
them simulated release 1.1's final netlist: the grade's make targets did not
pass ``SCAN_NETLIST``, whose default is ``build/flow/final.v``. With
``flow/grade.mk`` mended to name the grade's netlist for the scan and
four-state runs, ``make grade-netlist-scan`` on the same build shifted a
pattern through all 17 chains of the grade's final netlist (SCAN PASS).
The four-state run of the sign-off target already named the grade's
netlist.

==============================  ==========================================
figure                          value
==============================  ==========================================
``period_ns``                   0.8333 (goal ``period_clk_core_ns`` at most 0.8333)
``max_delays_ns``               0.833 (goal at most 0.8333)
``setup_slack_ns``              +0.017418 (func, SS)
``hold_slack_ns``               +0.008862 (FF)
``ir_drop_pct``                 2.3454 (goal at most 2.5): VDD 16.4 mV at the
                                centre of ``u_ssit.bank[4]``, VSS 2.11%,
                                14.7 mV at the centre of ``bank[5]``
``power_mw``                    105.09 (typical corner, SRAM share an
                                estimate)
``synth_cells``                 61,835
``die_area_um2``                32,207
frozen                          pins, pin order and outline: 0 changes
                                against release 1.1's final DEF
bench                           16 items; 1 bundle per cycle, 5 and 5
                                cycles of latency, at 833.3 ps
drc                             no marker beyond a stock block's; 75,304
                                markers in 15 unjudged stock rules on the
                                68 windows that the deck ran
==============================  ==========================================

Port budgets
------------

The report's sdc items name each check by mode (``input_delay/func``,
``output_delay/func``) and say that it holds at three corners, without the
value of the entry that bound. The check passes only if the constraints'
``-max`` is at least the binding entry's. The grade's constraints set
333 ps on the core ports, 418 ps on ``sta_*`` and 458 ps on ``rbk_*``,
each below the locked entry of the same name (375, 470 and 515 ps), so a
locked entry binding would have failed these items: the grade's own
entries, which come first, are the ones that bound.

Not run
-------

The grade's ``--release`` run, and whole runs of releases 1.1 and 1.2 on
this commit, were not run with this record; signoff-10 ran all three, and a
plain run of the grade, on a clean checkout of 34a83ff. On a second clean checkout
(74a1bee) release 1.1's final DEF (``cf7cea3b...``) and release 1.2's
(``e4ee592d...``) were rebuilt with the same SHA-256 as signoff-08's, and
release 1.1's views (abstract, three Liberty models, three stand-alone
constraints) were rebuilt byte for byte equal to ``views/``.

Correction
----------

The ``build/`` of this run was not empty at the start, as said above. The
frozen check read release 1.1's final DEF, ``build/flow/final.def``, which
``make signoff-1200`` did not build at this commit, so the build held that
layout from an earlier command that this record does not name. signoff-11
repeats the run from an empty build on commit ``7b66f76``, whose target
builds that layout.
