Load-queue depth
================

The plan sized the block at LQ_DEPTH 80 and accepts any depth from 32 to 96.
The depth is chosen so that the placed design, after the scan swap, the
clock trees and timing repair, comes nearest 80,000 cells (fill, decap and
tap cells not counted).

We synthesized the RTL at five depths with the flow's synthesis script
(slow corner, LVT and SLVT, registers kept) and took the whole flow to a
routed layout at 80 (run final-04 of the layout record):

=========  =================  ================  ===============
LQ_DEPTH   synthesized cells  synthesized area  placed cells
=========  =================  ================  ===============
64         58,215             12,259 um2        not placed
72         62,580             12,729 um2        77,400
80         66,800             13,214 um2        84,311
88         71,237             13,734 um2        not placed
96         74,797             14,173 um2        not placed
=========  =================  ================  ===============

Each entry costs about 540 synthesized cells, almost all of it in the two
41-bit word compares and the age compare of the store-address broadcast.
At 80 the layout adds 17,500 cells to the netlist (1.26 times), mostly
timing-repair and port buffers, the clock trees (about 1,200 buffers) and
hold buffers. Scaled by the same factor, 72 gives about 79,000 placed cells
and 74 about 80,300; with the added cells taken as fixed, 72 gives about
80,100 and 74 about 81,100. The two depths are equally near within the spread
of the repair buffers. We chose 72, because the bench's case generator
builds its same-edge entry sweep from groups of entries and failed its own
coverage expectation at 74 (218 entry and port combinations reached, against
the 222 it asks for); that is a limit of the generator, listed here.

The RTL's default, the Makefile and the bench now use LQ_DEPTH 72. The
directed cases also run at 32 and 96 (``make bench-depth``).

The first whole sign-off run (``runs/signoff-01-whole.rst``) counted 77,400
placed cells at 72, 1.237 times the synthesized count, with less repair than
the congested layout at 80 had needed. At that factor 76 would come to about
80,000 and 80 to about 82,600. The generator's same-edge sweep fails its own
expectation at 76 as well (154 combinations against 228), so 72 stays, 3%
below the figure; moving to 76 needs that sweep rewritten for depths that are
not a multiple of eight.

Later the case generator's sweep was rewritten so that it reaches every entry
and port pair at any depth from 32 to 96, and the directed cases now also run
at 76 (``make bench-depth``). The depth stays at 72: the RTL and the outline
were frozen at that depth, and 76 would change both.
