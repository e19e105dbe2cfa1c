Clock trees and the order of the chains
=======================================

The clock stage takes the 24 clock pins of the 14 SRAMs off the tree before
building it, and hangs each on the leaf net of its own branch whose driver is
nearest, 10 to 33 um away. The tree builder would otherwise have put the
SRAMs on a tree of their own. Clock wires are estimated on M5 and M6, whose
resistance is about a third of the platform's average wire, and the clock nets
are routed on those two layers. The tree uses LVT buffers only, with its skew
limited to 25 ps. Once it is built the flow reads the mission-mode constraints
again with ``::clock_tree_built`` set, so that every port delay counts from the
register nearest the mean arrival, and repairs setup and hold with the slow and
fast corners loaded. ``scan_en`` is left free in the flow, so that hold repair
also sees the shift path from each flop to the next one of its chain.

The first tree (cts-01) needed 3,805 hold buffers. Most of them sat on scan
inputs, where the chain stepped from a flop of one clock gate to a flop of
another. The gated branches reach their registers up to 140 ps apart in the
estimates, since the tree balances each gate's branch as a unit::

    clk_core reaches a clock gate or divider 141.7 ps before its last register.

The stitch now keeps the flops of one clock branch together within a chain,
ordered by the branch's centre, so that a chain crosses from one branch to
the next about once per branch (cts-03).

=================================  ==========  ==========
Figure                             cts-01      cts-03
=================================  ==========  ==========
clk_core latency (ps)              281-294     295-308
clk_core skew, tree (ps)           13.2        12.3
hold buffers inserted              3,805       1,589
setup slack, estimated (ps)        +96.3       +34.9
hold slack, estimated (ps)         +9.9        -2.8
=================================  ==========  ==========

Both slacks are on placement estimates with a 10 ps margin, which the second
run did not quite reach on hold. The SRAM views are typical only, so their
part of both figures is an estimate.
