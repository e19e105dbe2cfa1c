IR ECO, attempt 1: straps beside the pin escapes and a second feed-row strap
============================================================================

Release 1.1 left the chip 0.2 points of the 3% static drop at the SRAM
views' own load (VDD 2.798%, VSS 2.592%, ``runs/signoff-05-whole.rst``).
This attempt adds supply metal to release 1.1's final, routed and filled
layout, with the feed lattice of release 1.1 and no cell changed, to bring
both rails to 2.5% or less. The stage is ``make eco-ir``
(``flow/eco_ir.tcl``, metal list ``flow/eco_ir_metal.tcl``), and its build
folder is ``build/eco``.

Where the drop built up
-----------------------

The command's own voltages of a clean release 1.1 run
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), counted by 5 um tile,
put every point over 17.0 mV (2.43%) in four places:

=========================================  =====  ===============  ==========
place                                      rail   worst            points
=========================================  =====  ===============  ==========
bottom rows of the load-queue channel,     VDD    19.59 mV         312
x = 165 to 185, y = 0 to 5 um              VSS    18.15 mV         54
escape of ``u_ssit.bank[2]``,              VDD    18.43 mV         98
x = 50 to 60, y = 15 to 30 um
escape of ``u_ssit.bank[5]``,              VDD    18.01 mV         51
x = 100 to 110, y = 25 to 30 um
centres of ``u_ssit.bank[4]`` and          VDD    18.14, 17.55 mV  2
``bank[5]``
=========================================  =====  ===============  ==========

The segments that carried the drop, read from the grid and from the own
check's currents (``ir/views/VDD.em.csv``) on the same layout:

- The south band has five 18 um channels between facing regfiles. The grid
  keeps no core M5 strap within 5 um of a regfile's pin edge, so that the
  pins keep their M4 tracks. That left some channels one strap of a rail
  for all their rows: VDD at x = 59.4 (``bank[2]``/``bank[3]``) and 97.2 um
  (``bank[4]``/``bank[5]``), VSS at 137.7 and 175.5 um. Rows in the escapes
  drew their current 5 to 10 um along their M1 and M2 rails: at y = 25 um
  the rows of the ``bank[2]`` escape read 18.4 mV against 15.4 mV beside the
  strap at 59.4 um.
- The lowest VDD M6 strap is at y = 9.585 um, so the rows of the load-queue
  channel below it drew their current down 8 um of the channel's two VDD M5
  straps (0.216 um wide). The strap at x = 178.2 um carried 0.39 mA there,
  about 5 mV.
- ``bank[3]`` to ``bank[6]`` stand between the VDD feed columns at x = 67.5,
  97.5 and 127.5 um. Their current ran mostly along the one VDD M6 strap of
  the feed row, y = 9.585 um: 4.5 mA east of the point at x = 67.5 um and
  3.5 mA west of the point at 97.5 um, through a single 14-cut M6-M7 via
  array under each point.

Grid F of ``runs/grid-01-ir-drop.rst`` narrowed the escapes to 3 um and
left 1,486 router markers, so the escapes keep their 5 um here. Grid J of
``runs/grid-02-feed-lattice.rst`` failed on M6 over x = 140 to 170 um and
y = 10 to 40 um, the most congested area of the lower leg; no M6 is added
there.

Screening
---------

Each metal change was first drawn on a copy of the routed layout with no
signal repair and judged by the own check at the views' load (about 30 s).
Figures are the worst point of each rail, own check, mV:

=====  ===============================================  =====  =====
name   metal added to release 1.1                       VDD    VSS
=====  ===============================================  =====  =====
r0     none                                             20.41  20.17
r1     eight M5 straps beside the escapes (below)       20.41  16.57
r2     r1 and a VDD M6 strap at y = 2.085 um across     19.21  16.57
       the load-queue channel
r3     r1 and the channel's two VDD M5 straps 0.6 um    19.21  16.57
       wide below y = 9.9 um
r4     r2 and a second VDD M6 strap at y = 10.201 um,   16.93  16.57
       x = 62 to 133 um
r5     r4 and the same beside the upper feed row,       16.89  16.57
       y = 40.201 um
r6     r2 and a VDD M6 strap at y = 2.085 um over       17.18  16.57
       x = 60 to 135 um
=====  ===============================================  =====  =====

In r2 and r3 the worst VDD point moved to the centre of ``bank[4]``
(19.2 mV); r3 left the load-queue channel's bottom rows at 17.5 mV, r2 at
17.0 mV. r4 was kept: r5 gained 0.04 mV for 71 um more of M6.

Metal added (r4)
----------------

================================================  ==================================
metal                                             joined to
================================================  ==================================
VDD M5, 0.216 um, at x = 55.608, 63.192, 95.592   4 VDD M6 straps each (V5), a via
and 102.12 um, y = 1.338 to 35.358 um             stack to each of 62 VDD rails
VSS M5, 0.216 um, at x = 133.32, 141.0, 172.2     4 VSS M6 straps each, a via stack
and 179.928 um, y = 1.068 to 35.358 um            to each of 63 VSS rails
VDD M6, 0.544 um, at y = 2.085 um,                3 VDD M7 straps (V6), 2 VDD M5
x = 167.2 to 184.9 um                             straps (V5)
VDD M6, 0.544 um, at y = 10.201 um,               11 VDD M7 straps, 17 VDD M5 straps
x = 62.0 to 133.0 um                              (core and regfile grids)
================================================  ==================================

The M5 straps stand just outside the escapes, on the phase of the grid's
own M5 straps, and their via stacks and landings are those the grid
generator draws. The second feed-row strap lies at the wide-metal spacing
(0.072 um) above the feed row's strap, so each feed point between x = 67.5
and 127.5 um has a second M6-M7 via array 0.616 um from its own. Every
strap uses the block's own via definitions: 500 stacks, 35 V5 arrays on
the core M5 straps, 16 on the regfile M5 straps and 14 V6 arrays.

Routing
-------

Drawn into the routed layout, the new metal left 3,065 router violations
against signal wires (mostly M3 and M4 shorts and spacing at the via
stacks). One call of the detailed router, which keeps every sound wire and
moves others only to make way, cleared them all: no router marker, no
antenna violation, and 1,186 nets with changed wires by the stage's count
(1,343 by the sign-off command's frozen check, which also counts wires that
changed shape at the same length). No cell was added,
removed, resized or moved; the stage stops if one was. The final netlist is
byte-equal to release 1.1's.

Results
-------

===============================  ==============================  ==============================
figure                           release 1.1 (signoff-05)        ECO layout
===============================  ==============================  ==============================
command, views' load, VDD        2.798% (19.6 mV) at             2.278% (15.95 mV) at
                                 ``input13027``                  ``clkbuf_leaf_144_clk_core``
                                                                 (182.63, 3.51)
command, views' load, VSS        2.592% (18.1 mV)                2.236% (15.65 mV) at the centre
                                                                 of ``u_ssit.bank[5]``
own check, views' load           2.92% / 2.88%                   2.42% / 2.37%
own check, specified load        2.10% / 2.27%                   1.81% / 1.52%
setup, func, SS (flow)           +65.4 ps                        +65.4 ps
hold, FF (flow)                  +10.2 ps                        +10.2 ps
grid share of M6 (densest        17.7% (19.1%)                   18.0% (19.3%, y = 2.46 to
30 um window)                                                    32.46 um)
grid share of M7                 23.1% (24.0%)                   23.1% (24.0%)
===============================  ==============================  ==============================

The command's figures come from its ``--only ir`` run on a scratch copy of
the configuration naming the ECO DEF (``make eco-ir`` at eight threads, DEF
SHA-256 starting e4ee592d); the own check and the flow's timing from
``make eco-check-ir`` and ``make eco-check-timing`` on the same build. The
own check reads 0.14 (VDD) and 0.13 points (VSS) above the command at the
views' load, at the same two places. The next VDD points of the command
are the centres of ``bank[7]`` (2.23%), ``bank[2]`` (2.14%) and
``bank[4]`` (2.11%).

The kept change was judged by the command's ir check on the routed ECO
database, not on the metal-only copy before routing: routing took one
detailed-router call of 20 s, and the signal wires do not enter the IR
solution. The other variants were judged by the own check alone.

The whole sign-off of the ECO, with the frozen check's figures, is in
``runs/signoff-07-whole.rst``: SIGNOFF PASS, cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 1,343, and the same IR
figures.
