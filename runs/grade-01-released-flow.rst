1.2 GHz grade, attempt 0: the released flow at 833.3 ps
=======================================================

The first build of the 1.2 GHz grade runs the flow of release 1.1 unchanged,
with the grade's constraints (``MDP_GRADE=1200``: ``clk_core`` at 833.3 ps,
core port budgets 333, 418 and 458 ps, crossing and reset bound 833 ps) and
the outline, pins and grid H of release 1.1. Synthesis at the grade's period
picks its own cells; the outline is not sized again. Build ``build/g1200``
at 7 threads, from commit 3495997 (``make grade-place``, ``make
grade-final``). Slacks are in ps at SS on the flow's own extraction unless
a line names sign-off.

Synthesis and placement
-----------------------

============================================  ===============  ===============
figure                                        release 1.1      grade
============================================  ===============  ===============
synthesized cells                             62,580           61,849
synthesized cell area (um2)                   12,729           12,716
starting utilization of the fixed core        0.580            0.577
SLVT share of the final logic cells           14.3%            24.8%
placed setup slack, ideal clocks              not recorded     +35.4
setup slack after clock tree synthesis        not recorded     +4.4
setup slack after global route repair         not recorded     -72.9
routed, before the ECO                        not recorded     -9.7 (2 endpoints)
routed, after the ECO                         +65.4            +4.6
hold after the ECO (FF)                       +10.2            +9.7
============================================  ===============  ===============

Synthesis at 833 ps gave 0.6% fewer cells, with a larger share of SLVT
cells, which stays under the 28% limit. The grade's own netlist fills the
fixed core to 57.7% at the start, against the 58% that sized it.

Paths by class
--------------

Worst setup path of each class of ``clk_core`` (``make path-classes-final``
on release 1.1's final layout, ``make grade-path-classes-placed`` and
``grade-path-classes-final`` on the grade):

==================================  ========  ======  ======  =========================================
class                               release   grade   grade   worst path of the grade, final
                                    1.1       placed  final
==================================  ========  ======  ======  =========================================
commit age compare,                 +65.4     +35.4   +4.6    ``u_lq.cmt_flush_seq_q[1]`` to
into ``u_lq.removed_q``                                       ``u_lq.removed_q[6]``
violation select,                   +94.1     +53.4   +39.7   ``u_lq.head_q[5]`` to
into ``u_violation.v2_tag_q``                                 ``u_violation.v2_tag_q[0][7]``
CAM compare,                        +125.1    +70.3   +20.9   ``u_violation.sta_word_q[19]`` to
into ``u_lq.lq_match_q``                                      ``u_lq.lq_match_q[26]``
into an SRAM input                  +80.5     +123.1  +14.6   ``u_lq.cmt_flush_seq_q[5]`` to the write
                                                              data of ``u_lq_ram.bank[1]``
after the store-set read            +371.1    +303.5  +229.7  ``u_ssit.bank[6]`` read data to
                                                              ``u_predict.p2_ld_ssid[14]``
inside from ``sta_*``               +114.9    +119.0  +102.2  ``sta_seq[0]`` to ``u_violation.sta_seq_q[0]``
inside to ``rbk_*``                 +154.5    +145.3  +145.3  ``u_violation.rbk_valid`` to ``rbk_valid``
==================================  ========  ======  ======  =========================================

No class of release 1.1 had the 103.9 ps that would carry it unchanged,
except the store-set read and the port classes, whose budgets shrink with
the period. The grade's synthesis and repair made up the rest: every class
closes, the commit age compare with the least slack. Its worst path spends
135 ps in six buffers of the ``cmt_flush_seq_q`` broadcast to the 72
entries, and the 5% derates on the 270 ps clock tree take 40 ps less 17 ps
of common path.

Sign-off of this layout
-----------------------

``signoff run signoff/mdp_1200.toml --only
slack,electrical,sdc,clocks,frozen,constrained,exceptions`` on this layout:
setup +4.5 ps at SS (func), hold +9.7 ps at FF, frozen (pins, pin order,
outline against release 1.1) passed, electrical passed.
The sdc, clocks, constrained and exceptions checks passed too (7 checks,
SIGNOFF PARTIAL as a run with ``--only``), and the report's figures gave
``period_ns`` 0.8333 and ``max_delays_ns`` 0.833.

The own IR check at the grade's activity (``make grade-check-ir``, grid H)
read VDD 2.39% and VSS 2.77% at the specified SRAM load scaled to 1.2 GHz
(2.02 and 2.47 mW), and VDD 3.32% and VSS 3.45% at the SRAM views' load
(79.3 mW of 105.2 mW on the workload, an estimate), both worst at
(182.95, 1.4) um in the bottom rows of the load-queue channel.

Decision
--------

Timing closes with 4.5 ps to spare. The grid is still release 1.1's grid
H, whose drop at the grade's activity is over the 2.5% goal (G3 in the
design review), and the metal that the grade needs on M5 and M6 will move
the placement. The next attempt adds that metal in the grid script and asks
the ECO for setup slack in hand.
