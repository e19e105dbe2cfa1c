Fourth whole sign-off run
=========================

The locked limits no longer hold a ``[power] macro_mw`` table, which the
command had refused at 0.0 mW, so its power and IR checks run again and load
each SRAM with its Liberty view's own power on the workload. The design did
not change. ``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``82186a1`` with an empty ``build/``: synthesis, the layout flow with
both ECO passes, fill and GDS, the project's own checks, the views with the
new notch-free abstract, then the sign-off command. It took 37 minutes and
ended in SIGNOFF OPEN, 28 checks passed, with exit 0::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  gatesim      24 of 24 items passed, 359 s
    PASS  lvs          7 of 7 items passed, 399 s
    PASS  electrical   19 of 19 items passed, 497 s
    PASS  slack        69 of 69 items passed, 503 s
    PASS  power        4 of 4 items passed, 616 s
    PASS  drc          3 of 3 items passed, 680 s
    OPEN  ir           0 of 2 items passed, 732 s
            fail drop/VDD: 3.565 % (at most 3), 25 mV at input13027 (182.79, 2.43) [open: tool: ...]
            fail drop/VSS: 3.716 % (at most 3), 26 mV at u_ssit.bank[0].u_ram.u_macro (7.366, 18.72) [open: tool: ...]
    PASS  clocks       24 of 24 items passed, 1284 s
    PASS  sdc          33 of 33 items passed, 1285 s
    SIGNOFF OPEN mdp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The power check gives 92.44 mW on the workload at TT, 70.66 mW of it in the
SRAMs (estimate). The ir check ran at the SRAM views' own load (5.87 mW for
each regfile and 3.00 mW for each RAM) and read both rails over 3%. The row
``mdp:ir`` of ``signoff/pending`` states those figures and why the command
cannot run at the specification's load, and the own IR check stands in there:
VDD 2.40% and VSS 2.53% in the same run. Every other figure equals
signoff-03's, as it must, since the flow's inputs did not change.

The project's checks in the same run all passed: floorplan, layout, stack
and route-report checks (no router marker, no slew violation, setup
+65.4 ps and hold +10.2 ps on the flow's extraction), the four-state check
of the final netlist, the scan shift through all 17 chains, the own IR
check, and the views' checks with the notch placed and routed across.

==============================  ==============  ==============
figure                          signoff-03      signoff-04
==============================  ==============  ==============
setup slack, func, SS           +66.2 ps        +66.2 ps
setup slack, func, TT / FF      +206 / +250     +206 / +250
hold slack, worst mode, FF      +10.2 ps        +10.2 ps
hold slack, SS / TT             +29.2 / +17.2   +29.2 / +17.2
placed cells                    77,304          77,304
power on the workload, TT       did not run     92.44 mW
IR drop, command, views' load   did not run     3.565 / 3.716%
IR drop, own, specified load    2.40 / 2.53%    2.40 / 2.53%
checks passed, open             27, power, ir   28, ir
==============================  ==============  ==============

Release 1.0 had named commit ``5cafb52``, whose whole run could not run the
command's power and IR checks on the configuration of that time. Release
1.0 is now commit ``82186a1``, the first commit whose clean-checkout run
gives every figure of the command.

The release run (``signoff run signoff/mdp.toml --release``) on the same
clean build took 22 minutes and ended as a release must while a row stays
open::

    FAIL  ir           0 of 2 items passed, 670 s
    SIGNOFF FAIL mdp (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults

Its ``record`` check compared the figures with ``runs/signoff.csv`` and
passed, 18 of 18 items.

Not run or not applicable: ``frozen`` (no ECO configuration), ``antenna``
(ASAP7 has no antenna rules), ``levels`` (one level), ``faults`` (no project
fault is listed), and ``record``, which wrote its 16 figures to
``runs/signoff.csv`` instead of comparing them, ``power_mw`` among them for
the first time.
