Second whole sign-off run
=========================

The second whole ``signoff run signoff/mdp.toml --record`` judged the layout
that the flow of commit 341312b builds at LQ_DEPTH 72, from copies of the
netlist, DEF and GDS that a CI run on a clean clone had made. It took
30 minutes and ended in SIGNOFF OPEN: 27 checks passed, and the IR drop
stands open in ``signoff/pending``::

    PASS  structure    7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        69 of 69 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 5.667 % (at most 3), 39.7 mV at input13037 (182.79, 1.35)
          fail drop/VSS: 8.6063 % (at most 3), 60.2 mV at u_ssit.bank[0].u_ram.u_macro (7.366, 18.72)
    SIGNOFF OPEN mdp (not signed off): 27 passed; open: ir

The fixes of the first run all held: the scan outputs have one driver each,
the delay on ``rst_uncore_n`` clears hold and removal in the scan modes, and
the narrower M6 and M7 straps leave no DRC marker beyond a stock block's.
The narrower M6 straps raised the IR drop, from 4.3% to 5.7% on VDD and from
5.6% to 8.6% on VSS. Both worst points are in the south band of macros, and
the load is the one the first run used: 118.5 mW, of which 97.5 mW are the
14 SRAMs, each with the specification's 1.8 or 2.2 mW added to the 5.87 or
3.0 mW that its Liberty view gives.

==============================  ============  ============
figure                          signoff-01    signoff-02
==============================  ============  ============
setup slack, func, SS           +68.7 ps      +59.4 ps
setup slack, func, TT / FF      +233 / +279   +198 / +248
hold slack, worst mode, FF      -65.5 ps      +4.0 ps
clock latency / skew            267 / 72 ps   267 / 57 ps
clock-pin slew at TT            31.5 ps       30.6 ps
port skew                       20.0 ps       41.0 ps
placed cells                    77,400        76,997
cell area                       9,082 um2     9,003 um2
utilization                     47.2%         46.9%
power (TT, workload)            118.9 mW      118.5 mW
IR drop VDD / VSS               4.3% / 5.6%   5.7% / 8.6%
router violations               0             0
DRC markers beyond stock        63            0
==============================  ============  ============

The run wrote its main figures to ``runs/signoff.csv``, which the record
check holds later runs to.
