Leaf clusters of the 1.067 GHz clock tree
=========================================

Sign-off of release 1.5's first 1.067 GHz layout (signoff-13) found one
register clock pin over the 60 ps clock slew limit at the typical corner:
``u_lq.entry[44].u_entry.tag_q[2]`` at 67.989 ps. ``make clock-slew``
reads the same pin at 68.1 ps on the flow's extraction. Its leaf buffer
(``clkbuf_leaf_2__010525_``, BUFx12f, behind the clock gate of entry 44)
stood at x = 170.2 um and drove just two registers, at 130.3 and 208.3 um,
so the leaf net spanned 88.5 um. The router took each arm up and down
between M5 and M6 about twenty times on its way (read in the routed DEF),
and the vias, more than the length, slowed the edge: at the slow corner the
pin read 75.8 ps, barely more than at the typical one. Other leaf nets of
the same span but straight routes read 20 to 30 ps, so the span made the
fault possible and the route made it happen.

The fix bounds every leaf cluster of the 1.067 GHz tree to 40 um
(``cluster_max_diameter`` in ``flow/settings.tcl``, passed to the tree
builder as its largest sink cluster span). A buffer beside each far sink,
drawn after routing in the supply metal stage, had been tried first and
left 9 router markers; the bound acts before placement legalization and
hold repair, so every later stage sees the new tree. The 1.2 GHz grade
keeps its unbounded clusters (``flow/settings_1200.tcl``): its layout meets
the limit, and a bound would build another tree.

Run cts-04 is the 1.067 GHz flow from the clock tree on, with everything
before it unchanged. The figures of the earlier layout are those of
select-g (``runs/select-01-age-groups.rst``).

=================================================  ==========  ==========
Figure                                             select-g    cts-04
=================================================  ==========  ==========
leaf nets                                          902         924
leaf nets with a sink over 40 um from its buffer   12          1
setup before repair, tree stage (ps)               -48.9       +8.9
hold buffers, tree stage                           1,480       1,510
router markers after the ECO passes                0           6
router markers after the supply metal stage        0           0
worst register clock slew, typical (ps)            68.1        34.7
worst SRAM clock pin slew, typical (ps)            57.4        56.7
setup at SS, flow's extraction (ps)                +27.2       +46.2
hold at FF, flow's extraction (ps)                 +7.5        +8.9
=================================================  ==========  ==========

Worst setup slack by class at SS on the flow's extraction (``make
path-classes-final``), in ps:

=======================================  ========  ========
class                                    select-g  cts-04
=======================================  ========  ========
commit age compare into ``removed_q``    +44.0     +48.3
violation select into ``v2_tag_q``       +156.4    +122.4
CAM compare into ``lq_match_q``          +101.6    +90.6
into an SRAM input                       +27.1     +46.2
after the store-set read                 +334.7    +269.9
inside from ``sta_*``                    +145.1    +123.2
inside to ``rbk_*``                      +146.6    +143.7
=======================================  ========  ========

The worst path moved from a store-set read address (+27.1 ps) to a
load-queue regfile's write data (+46.2 ps). The classes that lost slack
still hold over 90 ps.

The slews come from ``make clock-slew``, which times the final database
with the typical libraries on the flow's own extraction; it is a report and
sets no limit. The one net that still reaches over 40 um from its buffer
(``clknet_leaf_14_clk_core``, 51.1 um) drives buffers and clock gates of
the tree, not registers; the span counts in sinks of every kind. The
third ECO pass left 6 markers (end-of-line spacing on M5), and the supply
metal stage, which routes the nets of the cells it moves again, ended with
0 after two router calls. The SRAM views are typical only, so the SRAM pins'
slews are estimates.
