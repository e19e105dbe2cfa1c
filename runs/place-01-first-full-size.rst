First placement at full size
============================

This was the first run of the flow on the full RTL, through ``make report``.
Synthesis gave 67,732 cells and 9,589 registers, and the sizing put the core
width W at 255.96 um (255.4 um exact) for 58% starting utilization. The
load queue RAM unit hung from the notch's lower edge, directly east of the
store-set table.

Results
-------

Placed timing at the slow corner met everywhere but on two port-to-port
paths from ``rst_uncore_n``::

    Endpoint: unc_cfg_ready (output port clocked by clk_uncore)
                      937.0  937.0   max_delay
                     -845.0   92.0   output external delay
                             -23.2   slack (VIOLATED)

The reset ports carry a ``set_max_delay`` of one core period, and the uncore
link outputs an output delay of 845 ps, which leaves 92 ps for a path from a
pin to a pin. That is a matter of the constraints, not of the layout. The
worst register path had 31 ps of slack
(``u_lq.cmt_flush_seq_q`` to ``u_lq.lq_removed``).

Scan swap
---------

The first scan swap took a flop as a synchronizer's first stage when its D
pin was driven, through buffers and inverters only, by a flop of the other
clock. It found 18 first stages. The two ``u_peer_up_sync.sync_stage1``
flops of the link handshake were swapped to scan flops all the same,
because their D comes from ``up_q && rst_n`` of the other domain, through an
AND gate.

The rule is now that every flop in the fan-in cone of D (up to six gate
levels, buffers and inverters not counted) is on another clock. The floorplan
check traces the same rule independently from the DEF and compares its result
with the list that the scan swap writes. With the next RTL, which added
``u_peer_rst_sync``, both found 22 first stages and 4 reset synchronizer
flops.

======================  ===============  ===============
Figure                  This run         After the fix
======================  ===============  ===============
flops swapped           9,567            9,441
first stages kept       18               22
floorplan check misses  not run          0
======================  ===============  ===============

The second column is a later run on changed RTL (66,746 cells), so only the
counts of kept flops compare.

Not checked
-----------

Hold at placement is with ideal clocks and means little. Global routing was
not run here.
