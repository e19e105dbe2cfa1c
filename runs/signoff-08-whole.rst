Eighth whole sign-off run: releases 1.1 and 1.2 from one commit
================================================================

Commit ``ebfe985`` holds the IR ECO and the records of signoff-07 (the
ECO's figures under ``mdp_eco`` in ``runs/signoff.csv``). On a fresh clone
of it with an empty ``build/``, three plain commands ran one after the
other on the same build, with no other run on the machine:

1. ``make signoff``: the flow of release 1.1, its own checks and the
   sign-off command on ``signoff/mdp.toml``. 34 minutes::

       PASS  lvs          7 of 7 items passed, 315 s
       PASS  slack        69 of 69 items passed, 380 s
       PASS  drc          3 of 3 items passed, 579 s
       PASS  ir           2 of 2 items passed, 600 s
       PASS  goals        5 of 5 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp: 30 passed; not applicable: frozen, antenna, levels, faults

2. ``make signoff-eco``: the ECO stage on that build's final layout, the
   ECO layout's own checks (route report, layout, timing goals, IR at 2.5%
   for both loads, views), then the sign-off command on
   ``signoff/mdp_eco.toml``. 28 minutes::

       PASS  frozen       4 of 4 items passed, 261 s
       PASS  lvs          7 of 7 items passed, 337 s
       PASS  slack        69 of 69 items passed, 353 s
       PASS  drc          3 of 3 items passed, 598 s
       PASS  ir           2 of 2 items passed, 602 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp_eco: 31 passed; not applicable: antenna, levels, faults

3. ``signoff run signoff/mdp_eco.toml --release`` on the same build, after
   the report of step 2 was kept. 23 minutes::

       PASS  frozen       4 of 4 items passed, 406 s
       PASS  ir           2 of 2 items passed, 798 s
       PASS  drc          3 of 3 items passed, 819 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp_eco: 31 passed; not applicable: antenna, levels, faults

The ir items of step 2's ``report.json`` read "drop/VDD: 2.2783 % (at most
3), 15.9 mV at clkbuf_leaf_144_clk_core (182.628, 3.51)" and "drop/VSS:
2.2361 % (at most 3), 15.7 mV at u_ssit.bank[5].u_ram.u_macro (111.478,
18.72)". The release run's report gives ``release: true`` and no check left
out.
The clone had no changed file afterwards.

==================================  ==================  ==================
figure (``report.json``)            ``mdp``             ``mdp_eco``
==================================  ==================  ==================
ir drop at the views' load          2.7981%             2.2783%
setup slack (func, SS)              +66.157 ps          +66.088 ps
hold slack (FF)                     +10.233 ps          +10.233 ps
power on the workload               92.439 mW           92.465 mW
frozen: cells added, removed,       not applicable      0, 0, 0, 0
resized, moved
frozen: nets rerouted               not applicable      1,343
==================================  ==================  ==================

Every figure equals that of signoff-06 (release 1.1) and signoff-07 (the
ECO, ``--record``). ``signoff/pending`` is empty. Release 1.2 is therefore
commit ``ebfe985``, and the same commit signs off release 1.1.

CI dry run: ``.ci/run`` on a fresh clone of ``d63c061`` (documents and run
records on top of ``ebfe985``) with an empty home folder passed 35 of 35
checks in 32 minutes, the ECO stage and its checks among them.
