clear-01: the status-and-clear ECO on both released layouts
============================================================

``flow/eco_clear.tcl`` adds the logic of opcode 0x08 to release 1.2's final
layout (1.067 GHz, ``make clear-eco``) and to release 1.3's (1.2 GHz,
``make clear-1200-eco``). It finds every object by name or by connection,
places the new cells in filler sites beside the logic they join, and routes
the new and changed nets incrementally. Six versions of the script were
laid out; the last is commit ``7a75731``. Figures are the flow's own
extraction and timing of the routed layout (``make clear-route-report``,
``make clear-1200-route-report``), at the slow corner for setup and every
corner for hold.

The logic
---------

The released decode of 0x06 already holds the two terms that the plan asks
for: the wait of ``cfgq_pop`` for room in the hint FIFO and an edge without
a hint, and the status term of ``hintq_push``. Both drive clock-gate enables
and start at the region RAM read. Rather than add gates to those paths, the
ECO presents 0x08 to the released decode as 0x06: opcode bits 3, 2 and 1,
as the configuration FIFO's output register holds them, reach the decode
through new gates that turn 0x08 into 0x06 and leave every other opcode as
it is. The restart edge is that decode's push, taken again as the 0x08 bit
and the complement of ``hint_push`` (bit 62 of the word that the hint FIFO's
entries store), and each counter's D input is gated with it: bit 0 takes
the counter's event, held low in core reset, and the other bits take 0.

Equivalence
-----------

The first check of the 1.2 GHz netlist read NOT-EQUIVALENT, with a
difference at ``unc_hint_valid``. The job had taken the released RTL as its
reference, because the equivalence job builds its reference from
``design.json``. With the reference taken from the patched copy's design file (commit
``8744585``), the same netlist read EQUIVALENT, and the run against the
released RTL stands as the check's bad case (``make clear-equivalence-bad``).

Attempts
--------

===  =====================================================  =====================  ===================
try  change                                                 1.2 GHz layout         1.067 GHz layout
===  =====================================================  =====================  ===================
a    remap through the full 0x08 decode (four levels)       setup -16.9 ps         not run
b    each remapped bit in two levels of SLVT logic          setup +17.5 ps,        not run
                                                            2 slew misses
c    event gates at their counters, x1 drive                setup -27.3 ps,        not run
                                                            8 slew misses
d    event gates beside their registers, a buffer halfway   setup +17.4 ps,        setup +38.9 ps
                                                            hold +8.9 ps, clean
e    a tap beside every register read; SLVT counter gates   setup +17.4 ps,        setup +65.4 ps,
     at the counters' D inputs                              hold +8.9 ps, clean    hold +10.2 ps, clean
f    the smallest tap on the core reset synchronizer        views check passes     as in e
===  =====================================================  =====================  ===================

a. The remap ran the opcode bits through the whole decode of 0x08 (AND3,
   AND3, INV, AND2) before the released decode. That decode feeds
   ``clear_go`` and the region RAM's row and enable within the cycle, behind
   the hold buffers of the RAM pins::

       u_uncore.u_cfg_fifo.rd_data[10]$_DFF_P_/QN   378.9
       eco_clear_zeros_low/Y                        416.3
       eco_clear_is_clear/Y                         456.6
       eco_clear_not_clear/Y                        500.6
       eco_clear_remap_2/Y                          539.1
       ...
       u_region.bank[3].u_ram.u_macro/addr_in[1]   1064.0   slack -16.9

b. Each remapped complement now takes two levels from the flops: NAND3 and
   OA31 for bits 2 and 1, AND4 or AND3 and AO21 for bit 3. The RAM paths
   went to +41.6 ps. Two slew misses remained: the training-drop event gate
   (AOI211xp5) drove a long wire to its counter, at 635 ps against 320.

c. Placing the event gates at their counters, in x1 drive, put the long
   wire on the inputs instead: ``u_ssit.sweep_busy_q``, which also selects
   the store-set RAMs' write data, carried the far gate, the store-set write
   data fell to -27.3 ps (``u_ssit.bank[7]``) and eight pins missed their
   slew limit.

d. The event gates went back beside their registers with a BUFx4 each,
   which lands halfway to the counter. The 1.2 GHz layout came out clean.
   On the 1.067 GHz layout the training-drop counter lost 85 ps
   (``train_drops_q[12]`` at +38.9 ps against +123.7 ps released): the
   sweep flag's own net carried the far event gate, and the AND2 gates sat
   at the centroid of their pins, a long wire before the counter's D input.

e. Every register that the new logic reads (but the opcode bits, whose
   remap sits beside them) is tapped by a buffer or inverter of its own,
   placed beside it, and each counter gate is an SLVT cell placed at the
   counter's D input. The counters read +97 ps on the 1.067 GHz layout and
   the worst setup path on either layout is the released one. The fillers
   that the stage adds were first left off the supply nets (46 pins, which
   the route check counted); commit ``77f5ac7`` joins them.

f. The timing model of the 1.2 GHz layout then read ``iss_ld_ready``'s
   fall 2.17 ps later than flat timing, against the views check's 2 ps.
   That output's worst path starts at the core reset synchronizer's second
   stage, whose output the BUFx2 tap loaded (0.85 to 1.40 fF, +4.8 ps at
   that output). An HB1xp67 tap, with the reset gate beside it to drive the
   long wire, brought the difference to 0.67 ps. Setup, hold and slew are
   as in e.

Result
------

=========================  ======================  ======================
figure                     ``mdp_clear``           ``mdp_1200_clear``
=========================  ======================  ======================
start layout               release 1.2             release 1.3
new cells                  92                      92
fillers taken / added      299 / 22                299 / 21
new nets                   92                      92
existing nets rerouted     73                      73
router violations          0                       0
setup (flow, slow)         +65.4 ps                +17.4 ps
hold (flow, every corner)  +10.2 ps                +8.9 ps
slew misses                0                       0
region RAM row, via remap  +78.9 ps                +41.3 ps
counters' D inputs         +97.0 ps                +110.5 ps
release's slack            +65.4 ps, +10.2 ps      +17.4 ps, +8.9 ps
=========================  ======================  ======================

The path report that the stage writes before routing
(``eco_clear/paths_placed.rpt``, every wire estimated from placement) read
the 1.2 GHz RAM row path at -14.1 ps, where the routed extraction reads
+41.3 ps; the estimate is only a first look. The layouts' sign-off is in
their own records.
