signoff-11: release 1.3 from an empty build
===========================================

A plain ``make signoff-1200`` on a clean clone of signoff-10's commit had
ended in SIGNOFF FAIL: the grade's configuration starts its frozen check at
release 1.1's final DEF, ``build/flow/final.def``, and the grade's target
built the 1.067 GHz synthesis but not that layout::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/flow/final.def

Commit ``7b66f76`` makes ``make signoff-1200`` build release 1.1's final
layout (``build/flow/9_final.stamp``) ahead of the grade's flow. The other
sign-off targets were read for the same fault, entry by entry of their
configurations (``[files]``, ``[frozen]`` start, ``[[rebuilt]]``, power
sources):

==========================  ===============================================
target                      what its configuration reads, and who builds it
--------------------------  -----------------------------------------------
``make signoff``            synthesis, final DEF and GDS (``final``), views
                            (``views``); power sources are committed
``make signoff-eco``        its frozen start ``build/flow/final.def`` (the
                            ECO stage's own prerequisite), synthesis, the
                            ECO's DEF, GDS and views
``make signoff-1200``       the grade's synthesis, DEF, GDS and views, and
                            from ``7b66f76`` on its frozen start
==========================  ===============================================

Run
---

A fresh clone of ``7b66f76`` in ``/work/clean3``, its ``build/`` a link to
an empty folder (0 entries when the command started), and two plain
commands one after the other, with no command before them:

1. ``make signoff-1200``: synthesis, release 1.1's flow to its final DEF,
   the grade's flow to GDS, the grade's own checks and ``signoff run
   signoff/mdp_1200.toml``, in 5,327 s of wall time (the command itself
   2,638 s)::

       PASS  frozen       3 of 3 items passed, 729 s
       PASS  slack        69 of 69 items passed, 1101 s
       PASS  ir           2 of 2 items passed, 1346 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp_1200: 31 passed; not applicable: antenna, levels, faults

2. ``signoff run signoff/mdp_1200.toml --release`` on the same build, in
   2,623 s, with nothing left out (the report's ``release`` true and its
   ``not_run`` list empty)::

       PASS  frozen       3 of 3 items passed, 733 s
       PASS  goals        8 of 8 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS mdp_1200: 31 passed; not applicable: antenna, levels, faults

Figures
-------

The record check compared the 18 items that signoff-09 wrote and found them
equal. The final DEFs have the SHA-256 of the released layouts:

==============================  =================================
file                            SHA-256
------------------------------  ---------------------------------
``build/flow/final.def``        ``cf7cea3b25c31ae4...`` (1.1)
``build/g1200/flow/final.def``  ``17d1364d20916550...`` (1.3)
==============================  =================================

==============================  ===========
figure                          value
------------------------------  -----------
setup slack                     +17.418 ps
hold slack                      +8.862 ps
power (estimate)                105.09 mW
synthesized cells               61,835
max_delays                      0.833 ns
own IR check, views' load       2.31% VDD, 2.31% VSS
own IR check, specified load    1.55% VDD, 1.72% VSS
scan shift                      17 chains
==============================  ===========

Earlier records
---------------

signoff-09 says that its ``build/`` was empty at first. The frozen check of
that run read ``build/flow/final.def``, which ``make signoff-1200`` did not
build at that commit, so the build held release 1.1's final layout from an
earlier command that the record does not name. signoff-10 ran on the build
of a CI dry run, which had built it. Neither run showed that the grade's
target alone signs the grade off from an empty build; this run does.
