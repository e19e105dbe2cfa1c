Sixth whole sign-off run: release 1.1 with plain commands
=========================================================

A plain ``make signoff`` (no flags) on a clean checkout of ``115bae3``, the
commit that release 1.1 first named, gives the figures of signoff-05 but
ends in SIGNOFF FAIL on the record check alone: "1 figures are not in
runs/signoff.csv (--record writes them): power_mw". That commit's
``runs/signoff.csv`` predates the power figure, which was recorded in the
next commit, ``c830ed1``; signoff-05 ran with ``--record``, which skips the
comparison, and could not see it.

``make signoff`` with no flags ran on a fresh clone of ``c830ed1`` with an
empty ``build/`` and the machine's own home folder: synthesis, the layout
flow with both ECO passes, fill and GDS, the project's own checks, the
views, then the sign-off command. It took 45 minutes of wall time, with
other runs on the machine, and ended in SIGNOFF PASS with 30 checks passed,
the record among them::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  gatesim      24 of 24 items passed, 386 s
    PASS  lvs          7 of 7 items passed, 445 s
    PASS  slack        69 of 69 items passed, 586 s
    PASS  power        4 of 4 items passed, 684 s
    PASS  drc          3 of 3 items passed, 757 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 74226 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 841 s
    PASS  sdc          33 of 33 items passed, 1625 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdp: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of ``report.json`` that signoff-05 gave is the same: setup
slack +66.2 ps (func, SS), hold slack +10.2 ps (FF), power 92.44 mW, static
drop at the SRAM views' load VDD 2.798% and VSS 2.592%, 77,304 placed cells.
``signoff/pending`` is empty. Release 1.1 is therefore ``c830ed1``, the
first commit at which a plain ``make signoff`` passes; the layout is that
of ``115bae3``.
