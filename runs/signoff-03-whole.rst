Third whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
``5cafb52`` with an empty ``build/``: synthesis, the layout flow with both
ECO passes, fill and GDS, the project's own checks, the views, then the
sign-off command. It took 34 minutes and ended in SIGNOFF OPEN, 27 checks
passed, with exit 0::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        69 of 69 items passed
    OPEN  power        0 of 1 items passed
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    OPEN  ir           0 of 1 items passed
          error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          33 of 33 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF OPEN mdp (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record

The project's checks in the same run all passed: the floorplan, layout,
stack and route-report checks (no router marker, no slew violation, setup
+65.4 ps and hold +10.2 ps on the flow's extraction), the four-state check
of the final netlist, the scan shift through all 17 chains, the static IR
check at the specified SRAM load (VDD 2.40%, VSS 2.53%), and the views'
checks.

The power and IR checks of the command stop on the locked configuration,
whose SRAM power adder is 0.0 mW; the command asks for one above zero. Both
stand open in ``signoff/pending`` with reasons that start with 'tool:', and
the own IR check stands in (``runs/grid-01-ir-drop.rst``). The previous
whole run on this grid's first layout (commit ``a8bfb3a``, 33 minutes) had
also failed ``electrical`` on one scan input at 321 ps against 320 ps of
slew, on a net that the ECO had routed again; the ECO's second pass and the
slew count of the route report came from it.

Not run or not applicable: ``frozen`` (no ECO configuration), ``antenna``
(ASAP7 has no antenna rules), ``levels`` (one level), ``faults`` (no
project fault is listed), and ``record``, which wrote its 15 figures to
``runs/signoff.csv`` instead of comparing them. The DRC deck ran on 68 of
the die's 338 windows, as it does by default.

==============================  ==============  ==============
figure                          signoff-02      signoff-03
==============================  ==============  ==============
setup slack, func, SS           +59.4 ps        +66.2 ps
setup slack, func, TT / FF      +198 / +248     +206 / +250
hold slack, worst mode, FF      +4.0 ps         +10.2 ps
hold slack, SS / TT             +23.1 / +16.3   +29.2 / +17.2
placed cells                    76,997          77,304
cell area                       not recorded    9,098 um2
wire length                     not recorded    678,873 um
IR drop, command                5.7 / 8.6%      did not run
IR drop, own check, specified   not run         2.40 / 2.53%
M6 / M7 track share             12.5 / 22.7%    17.7 / 23.1%
checks passed, open             27, ir          27, power and ir
==============================  ==============  ==============

The IR figures of signoff-02 were taken at a load of 118.5 mW (the SRAMs at
their views' power plus 1.8 and 2.2 mW each); the own check of signoff-03 at
the specified load of 48.6 mW in all.

The release run (``signoff run signoff/mdp.toml --release``) on the same
clean build took 24 minutes and ended as a release must while a row stays
open::

    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    SIGNOFF FAIL mdp (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

A CI run (``.ci/run`` on a clean clone of commit ``84a19d6``, empty HOME)
passed its 25 checks in 28 minutes, the flow through detailed routing
taking 15 of them.
