signoff-14: release 1.5 of both grades from an empty build
==========================================================

signoff-13 had left ``mdp`` unsigned on one register clock pin over the
clock slew limit. The clock tree of the 1.067 GHz grade now bounds its
leaf clusters to 40 um (``ebe1d51``, run record cts-02), and its layout was
built again from the clock tree on; the 1.2 GHz grade's options are
unchanged, and its layout came out byte-equal to signoff-13's.

Record run on the development build (signoff-14a)
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``c57241c``, on the build in
which the new 1.067 GHz layout had been made, passed every own check of the
target (layout, route, flow timing, floorplan, stack, four-state run, scan
shift through 17 chains, IR at both loads, views and their checks). The
command then passed every check but one::

    FAIL  clocks       24 of 25 items passed, 1370 s
            fail pending/*: nothing fails under the pending row mdp:clocks: remove the row
    SIGNOFF FAIL mdp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The clock slew at the registers passed (34.755 ps at most at TT, against
60 ps), so the pending row for it had become stale. ``8d0563f`` removes the
row, leaving ``signoff/pending`` empty, and commits the 16 figures that the
run wrote to ``runs/signoff.csv``.

Runs from an empty build (signoff-14b to 14e)
---------------------------------------------

A clone of ``c57241c`` was made with ``build/`` a link to an empty folder
(0 entries). Its first commands were ``make final`` and, once synthesis had
finished, ``make grade-final`` beside it. Both final DEFs came out equal to
the development builds' (SHA-256 ``02bc3cb9...`` at 1.067 GHz and
``b154fb2b...`` at 1.2 GHz). The clone was then brought to ``8d0563f``,
whose changes after ``c57241c`` are the sign-off records and
``signoff/pending`` and are read by no stage, and the four runs below were
made one at a time on that build.

``make signoff`` (signoff-14b) passed every own check of the target, and
the command ended in::

    PASS  slack        69 of 69 items passed, 420 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  clocks       24 of 24 items passed, 1242 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdp: 30 passed; not applicable: frozen, antenna, levels, faults

in 26 minutes with the own checks. The record check compared the 16
figures of signoff-14a and found them equal.

``signoff run signoff/mdp.toml --release`` (signoff-14c) after it ended in
SIGNOFF PASS, 30 passed, release true and nothing left unrun, in 22.6
minutes.

``make signoff-1200`` (signoff-14d) passed every own check of the grade's
target (layout, route, floorplan, flow timing, stack, four-state run, scan
shift through 17 chains on the grade's netlist, IR at both loads, views and
their checks), and the command ended in::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 290 s
    PASS  ir           2 of 2 items passed, 656 s
    PASS  clocks       24 of 24 items passed, 1367 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdp_1200: 31 passed; not applicable: antenna, levels, faults

in 28.6 minutes with the own checks. Its figures are signoff-13's: setup
+44.18 ps, hold +9.18 ps, drop VDD 2.327% at ``u_ssit.bank[4]`` and VSS
2.121% at ``clkbuf_leaf_67_clk_core`` (goal 2.5%), 105.4 mW, 79,241 placed
cells, and a worst register clock slew of 30.231 ps at TT. The record
check compared signoff-13's 16 figures and found them equal.

``signoff run signoff/mdp_1200.toml --release`` (signoff-14e) after it
ended in SIGNOFF PASS, 31 passed, release true and nothing left unrun, with
the frozen check (3 of 3), all 8 goals and the record among them, in 24.1
minutes. Only the RTL simulation time differs from signoff-14d's figures.

Not run: a CI dry run is recorded separately (runs/ci-01-lanes.rst). The
status-and-clear configurations ``mdp_clear`` and ``mdp_1200_clear`` were
not run: their layout ECO has not been made on the release 1.5 layouts.


Figures of ``mdp`` (signoff-14b and 14c alike; only the RTL simulation time differs):

=========================================  ===============  ===============
figure                                     signoff-13       signoff-14
=========================================  ===============  ===============
setup slack, worst corner (func, SS)       +56.18 ps        +46.06 ps
hold slack, worst corner (FF)              +7.52 ps         +8.85 ps
clock slew at the registers, TT            67.989 ps        34.755 ps
static drop VDD / VSS (views' load)        2.514% / 2.254%  2.401% / 2.249%
power on the workload                      95.5 mW          95.2 mW
placed cells                               83,490           84,119
wire length                                773,931 um       773,126 um
final DEF SHA-256                          ``4d0959b1...``  ``02bc3cb9...``
=========================================  ===============  ===============

The worst VDD point is the clock buffer ``clkbuf_7_1__f_clk_core`` at
(170.0, 11.6) um and the worst VSS point the centre of ``u_ssit.bank[5]``.
The SRAM views are typical only, so the drop and the power are estimates.

