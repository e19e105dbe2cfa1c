Fifth whole sign-off run
========================

The feed lattice was moved so that every feed point stands on a crossing of
its own rail's M6 and M7 straps (``runs/grid-02-feed-lattice.rst``). The
grid's metal and the layout did not change. ``make signoff
SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit ``115bae3`` with an
empty ``build/``: synthesis, the layout flow with both ECO passes, fill and
GDS, the project's own checks, the views, then the sign-off command. It took
32 minutes and ended in SIGNOFF PASS, 29 checks passed, none open::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  gatesim      24 of 24 items passed, 215 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        69 of 69 items passed, 345 s
    PASS  power        4 of 4 items passed, 446 s
    PASS  drc          3 of 3 items passed, 501 s
    PASS  ir           2 of 2 items passed, 571 s
            pass drop/VDD: 2.7981 % (at most 3), 19.6 mV at input13027 (182.79, 2.43)
            pass drop/VSS: 2.5921 % (at most 3), 18.1 mV at clkbuf_leaf_144_clk_core (182.628, 3.24)
    PASS  clocks       24 of 24 items passed, 1127 s
    PASS  sdc          33 of 33 items passed, 1127 s
    SIGNOFF PASS mdp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` is empty. The project's checks in the same run all
passed: floorplan, layout, stack and route-report checks (no router marker,
no slew violation, setup +65.4 ps and hold +10.2 ps on the flow's
extraction), the four-state check of the final netlist, the scan shift
through all 17 chains, the own IR check (VDD 2.10%, VSS 2.27% at the
specified SRAM load), and the views' checks. The ``rebuilt`` check found
the committed views equal to the rebuilt ones, the abstract with its new
supply pins among them.

==============================  ==============  ==============
figure                          signoff-04      signoff-05
==============================  ==============  ==============
setup slack, func, SS           +66.2 ps        +66.2 ps
setup slack, func, TT / FF      +206 / +250     +206 / +250
hold slack, worst mode, FF      +10.2 ps        +10.2 ps
hold slack, SS / TT             +29.2 / +17.2   +29.2 / +17.2
placed cells                    77,304          77,304
power on the workload, TT       92.44 mW        92.44 mW
IR drop, command, views' load   3.565 / 3.716%  2.798 / 2.592%
IR drop, own, specified load    2.40 / 2.53%    2.10 / 2.27%
checks passed, open             28, ir          29, none
==============================  ==============  ==============

The 16 figures that ``--record`` wrote to ``runs/signoff.csv`` are those of
signoff-04. The IR figure is not among them.

The release run (``signoff run signoff/mdp.toml --release``) on the same
clean build took 19 minutes and ended in SIGNOFF PASS, its ``record`` check
comparing the figures with ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 671 s
    SIGNOFF PASS mdp: 30 passed; not applicable: frozen, antenna, levels, faults

Not applicable: ``frozen`` (no ECO configuration), ``antenna`` (ASAP7 has
no antenna rules), ``levels`` (one level), ``faults`` (no project fault is
listed), and ``record``, which wrote its figures instead of comparing them.
The drop at the SRAM views' load leaves 0.2 points of the 3% to the chip's
own drop to the feed points.

A CI run (``.ci/run`` on a clean clone of commit ``6e9d8dd``, empty HOME)
passed its 26 checks in 21 minutes, the picture's bad case among them.
