Scan chains and the notch
=========================

This run added the stitching of the scan chains to the placement stage. After
the first global placement the 9,444 scan flops are sorted by the clock port
that their clock pin reaches back to, through clock gates and buffers. The
9,227 flops on ``clk_core`` are split into 16 groups of equal count by cutting
the placement in halves across the longer side of each group, and the 217 flops
on ``clk_uncore`` form chain 16. Within a chain the flops are walked in
horizontal strips, east and west in turn. The four reset synchronizer flops
and the 22 first stages of the synchronizers are not scan flops and are never
touched. Each chain's order is written to ``build/flow/scan/chain_NN.txt``,
from ``scan_in`` to ``scan_out``, for the shift simulation.

The stitch removes the tie cell that held every scan input, and a buffer is
then put on every port, because sign-off wants a buffer between each switching
port and the logic. ``repair_design -case_ports`` gives ``scan_en`` and
``test_mode`` a buffer tree, since both are held by case analysis in the
constraints and would otherwise keep all their loads.

=================================  ==========  ==========
Figure                             place-04    place-05
=================================  ==========  ==========
WNS at placement (ps)              +32.0       +50.1
scan chains                        none        16 x 576-577, 1 x 217
ports with a buffer                0           740
=================================  ==========  ==========

Cells over the notch
--------------------

Global placement left 27 cells over the notch. A hard placement blockage
over the notch gave exactly the same 27 cells in the same places, because the
placer already counts the row-less notch as full. A fence region made of the
two boxes of the L, with every cell in its group, still left 24, since the
placer bounds a group by the box around its region, and the buffers that
timing-driven placement adds join no group. Skipping the spreading of
registers changed nothing, and a stopping overflow of 5% in place of 10% left
9. The cells are logic at the inner corner, buffers that timing-driven
placement put on nets crossing the corner diagonally, and a column of tag
flops of one load-queue entry. The placement stage now moves each cell over
the notch to the nearer edge of the notch before timing repair, so that repair
times it close to its legal place.

Clock gates beside their registers
----------------------------------

The placer put the clock gate of each load-queue entry between its enable
logic and the clock root, up to 150 um from the entry's flops. The gated
clock nets were then among the longest nets in the crowded part of the lower
leg. The stage now moves each of the 122 clock gates to the centre of the
registers it clocks before legalizing. Trial placement ``exp`` in
``build/phys``, from the same netlist:

=================================  ==========  ==========
Figure                             before      after
=================================  ==========  ==========
WNS at placement (ps)              +47.1       +63.2
clk_core latency after CTS (ps)    295-308     262-275
global route overflow (tracks)     17,749      17,226
hold slack on global routes (ps)   -75.5       -36.0
=================================  ==========  ==========

Not checked: the shift simulation through the chains is not part of this
run.
