signoff-10: whole sign-offs of releases 1.1, 1.2 and 1.3 from one commit
========================================================================

A fresh clone of commit ``71a945c`` with an empty ``build/``, in which the
serial dry run of ``.ci/run`` of ci-01 built the 1.067 GHz flow, the IR ECO
and the 1.2 GHz grade's flow. The clone was then updated to ``34a83ff`` (CI
in lanes), which differs in ``scripts/ci_checks.py`` only, a file that no
build step reads. Then four plain commands ran one after another on that
build, one whole sign-off at a time:

1. ``make signoff-1200``: the grade's flow (up to date), its own checks and
   ``signoff run signoff/mdp_1200.toml``. The CI dry run of ci-01 (lanes,
   another clone) ran beside the last 12 minutes of the command, which took
   55 minutes::

       PASS  rebuilt      7 of 7 items passed, 5 s
       PASS  frozen       3 of 3 items passed, 779 s
       PASS  lvs          7 of 7 items passed, 981 s
       PASS  slack        69 of 69 items passed, 1045 s
       PASS  ir           2 of 2 items passed, 1561 s
       PASS  drc          3 of 3 items passed, 1651 s
       PASS  exceptions   3 of 3 items passed, 3266 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp_1200: 31 passed; not applicable: antenna, levels, faults

   The record check compared the 16 figures that signoff-09 wrote under
   ``mdp_1200`` in ``runs/signoff.csv``, and passed. Among the own checks,
   the four-state run (``XCHECK PASS``) and the scan shift (``SCAN PASS: 17
   chains``) simulated the grade's own final netlist,
   ``build/g1200/flow/final.v``; the own IR check read VDD 2.31% and VSS
   2.31% at the views' load and 1.55% and 1.72% at the specified load
   scaled to 1.2 GHz (limit 2.5%).

2. ``signoff run signoff/mdp_1200.toml --release`` on the same build, after
   the report of step 1 was kept, with nothing else on the machine. 40
   minutes::

       PASS  rebuilt      7 of 7 items passed, 4 s
       PASS  frozen       3 of 3 items passed, 564 s
       PASS  lvs          7 of 7 items passed, 728 s
       PASS  slack        69 of 69 items passed, 783 s
       PASS  ir           2 of 2 items passed, 1167 s
       PASS  drc          3 of 3 items passed, 1218 s
       PASS  exceptions   3 of 3 items passed, 2374 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp_1200: 31 passed; not applicable: antenna, levels, faults

   Its ``report.json`` gives ``release: true`` and an empty ``not_run``.

3. ``make signoff``: release 1.1's flow (up to date), its own checks and
   the command on ``signoff/mdp.toml``.

   37 minutes, with nothing else on the machine::

       PASS  lvs          7 of 7 items passed, 568 s
       PASS  slack        69 of 69 items passed, 697 s
       PASS  drc          3 of 3 items passed, 991 s
       PASS  ir           2 of 2 items passed, 1083 s
       PASS  exceptions   3 of 3 items passed, 2042 s
       PASS  goals        5 of 5 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp: 30 passed; not applicable: frozen, antenna, levels, faults

   The ir items read "drop/VDD: 2.7981 % (at most 3), 19.6 mV at
   input13027 (182.79, 2.43)" and "drop/VSS: 2.5921 % (at most 3), 18.1 mV
   at clkbuf_leaf_144_clk_core (182.628, 3.24)".

4. ``make signoff-eco``: the IR ECO's layout (up to date), its own checks
   and the command on ``signoff/mdp_eco.toml``.

   44 minutes, with nothing else on the machine::

       PASS  frozen       4 of 4 items passed, 612 s
       PASS  slack        69 of 69 items passed, 738 s
       PASS  lvs          7 of 7 items passed, 788 s
       PASS  ir           2 of 2 items passed, 1169 s
       PASS  drc          3 of 3 items passed, 1278 s
       PASS  exceptions   3 of 3 items passed, 2489 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp_eco: 31 passed; not applicable: antenna, levels, faults

   The frozen items (netlist, base layers, pins, outline) read 0 changes,
   and the ir items "drop/VDD: 2.2783 % (at most 3), 15.9 mV at
   clkbuf_leaf_144_clk_core (182.628, 3.51)" and "drop/VSS: 2.2361 % (at
   most 3), 15.7 mV at u_ssit.bank[5].u_ram.u_macro (111.478, 18.72)".

Figures
-------

==================================  ============  ============  ============
figure (``report.json``)            ``mdp``       ``mdp_eco``   ``mdp_1200``
==================================  ============  ============  ============
period of ``clk_core``              0.9372 ns     0.9372 ns     0.8333 ns
setup slack (func, SS)              +66.157 ps    +66.088 ps    +17.418 ps
hold slack (FF)                     +10.233 ps    +10.233 ps    +8.862 ps
ir drop at the views' load, VDD     2.7981%       2.2783%       2.3454%
ir drop at the views' load, VSS     2.5921%       2.2361%       2.1069%
power on the workload (estimate)    92.439 mW     92.465 mW     105.09 mW
synthesized cells                   62,566        62,566        61,835
die area                            32,207 um2    32,207 um2    32,207 um2
longest ``set_max_delay``           0.937 ns      0.937 ns      0.833 ns
frozen                              not           0 changes     0 changes
                                    applicable
==================================  ============  ============  ============

Release 1.1's and 1.2's figures equal those of signoff-08, and the grade's
those of signoff-09: each record check compared them and passed. The final
DEFs have the SHA-256 of the earlier runs (release 1.1 ``cf7cea3b...``,
release 1.2 ``e4ee592d...``, the grade ``17d1364d...``). The clone had no
changed file afterwards, and ``signoff/pending`` is empty. The grade's
``--release`` run was made on the build of step 1. No ``--release`` run of
``signoff/mdp.toml`` (release 1.1, last in signoff-05) or
``signoff/mdp_eco.toml`` (release 1.2, last in signoff-08) was made here.

Port budgets
------------

The sdc items of steps 1 and 2 say, as in signoff-09, that each budget
"holds at 3 corners", without the value of the entry that bound. The timer
script's record of the constraints as read (``timing/func/SS/sta.tsv`` in
the run's folder) shows ``set_input_delay 0.333000 -max`` on the core
ports; the argument of signoff-09 stands: each of the grade's budgets is
below the locked entry of the same name, which would have failed it.

Correction
----------

Step 1 passed its frozen check only because the CI dry run had built
release 1.1's final DEF in the same build: ``make signoff-1200`` did not
build it at this commit. signoff-11 repeats steps 1 and 2 from an empty
build on commit ``7b66f76``, whose target builds that layout.
