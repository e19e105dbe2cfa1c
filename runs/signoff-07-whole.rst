Seventh whole sign-off run: the IR ECO, recorded
================================================

``make signoff-eco SIGNOFF_ECO_FLAGS=--record`` ran on a fresh clone of
commit ``386ac0d`` with an empty ``build/``: synthesis and the whole layout
flow of release 1.1, the IR ECO stage (``make eco-ir``), the ECO layout's
own checks (layout, route report, timing goals, IR at 2.5% for both loads,
views), then the sign-off command on ``signoff/mdp_eco.toml``. The ECO's
final DEF has the same SHA-256 as that of the working build
(``runs/eco-ir-01-metal.rst``), and release 1.1's final DEF is unchanged
(cf7cea3b). The command took 27 minutes and ended in SIGNOFF PASS::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  frozen       4 of 4 items passed, 461 s
    PASS  slack        69 of 69 items passed, 589 s
    PASS  lvs          7 of 7 items passed, 603 s
    PASS  power        4 of 4 items passed, 694 s
    PASS  routing      6 of 6 items passed, 803 s
    PASS  drc          3 of 3 items passed, 922 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 75444 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 938 s
    PASS  sdc          33 of 33 items passed, 1531 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdp_eco: 30 passed; not applicable: antenna, levels, faults, record

``--record`` wrote the ECO's figures to ``runs/signoff.csv`` under the name
``mdp_eco``; the record check is therefore not applicable in this run.

==============================  ======================  ======================
figure (``report.json``)        release 1.1             ECO layout
                                (signoff-06)            (signoff-07)
==============================  ======================  ======================
ir drop, views' load, VDD       2.7981% (19.6 mV)       2.2783% (15.9 mV) at
                                                        ``clkbuf_leaf_144_
                                                        clk_core``
ir drop, views' load, VSS       2.5921% (18.1 mV)       2.2361% (15.7 mV) at
                                                        ``u_ssit.bank[5]``
setup slack (func, SS)          +66.157 ps              +66.088 ps
hold slack (FF)                 +10.233 ps              +10.233 ps
power on the workload           92.439 mW               92.465 mW
wire length                     678,873 um              679,025 um
vias                            1,056,170               1,058,698
placed cells                    77,304                  77,304
router violations, DRC          0, 0                    0, 0
stock-rule DRC markers          74,226                  75,444
==============================  ======================  ======================

The frozen check, against release 1.1's final DEF, kept the netlist, base
layers, pins and outline with no change, and gave cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 1,343.
The stage's own count, by wire length and shape count per net, is 1,186:
the command also counts nets whose wires changed shape at the same length.
The goals ``ir_drop_pct`` (at most 2.5), ``setup_slack_ns`` (at least
0.060) and ``hold_slack_ns`` (at least 0.008) passed.

The stock-rule markers grew by 1,218 in the same 68 windows, all in rules
that release 1.1's layout already breaks: V2.M3.AUX.2 (+656), V5.M6.AUX.2
(+468), V6.M7.AUX.2 (+42), M5.S.5 (+30), M4.S.5 (+22), M4.S.3 (+1) and
M4.S.4 (-1). Placed against the new metal by their coordinates (within
0.35 um of an M5 strap's axis, or on an M6 strap's rows), every new
V2.M3.AUX.2 marker lies on the new M5 straps' via stacks, every new
V6.M7.AUX.2 marker on the new M6 straps' V6 arrays, and 426 of the 697 new
V5.M6.AUX.2 markers on the new straps; the other 271, and 38 of M4.S.5 and
41 of M5.S.5, lie nearby, where the router moved signal wires, while 229
V5.M6.AUX.2 markers of release 1.1 went away. The new stacks and arrays are
the grid's own via definitions. The command does not judge these rules, and
the markers were placed by coordinate, not read one by one.
