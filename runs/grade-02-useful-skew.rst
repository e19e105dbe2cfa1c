1.2 GHz grade, attempt 1: useful skew on three register groups
==============================================================

Attempt 0 (``runs/grade-01-released-flow.rst``) closed at +4.6 ps. Its three
closest register classes had far more slack on the paths out of their
registers than on the paths in:

===========================  ===========  ============  =====================
registers                    worst in     worst out     worst hold in
===========================  ===========  ============  =====================
``u_lq.removed_q``           +4.6         +120.1        +51.4
``u_lq.lq_match_q``          +20.9        +72.1         +35.4
``u_violation.v2_tag_q``     +39.7        +212.3        +36.8
===========================  ===========  ============  =====================

The ECO's sizing alone, asked for 15 ps in hand on attempt 0's routed
layout (a scratch run of the ECO stage with ``eco_setup_target`` 15),
reached +8.7 ps: the commit age compare is already SLVT along its length.

Change
------

After the clock tree is built, the clock pins of each group on each leaf
net get a ``BUFx4_ASAP7_75t_L`` of their own (``flow/cts.tcl``, "Useful
skew"; settings ``useful_skew_registers`` and ``useful_skew_buffer`` of
``flow/settings_1200.tcl``): 2 buffers for the 7 ``removed_q`` flops, 32
for the 144 ``lq_match_q`` flops and 3 for the 20 ``v2_tag_q`` flops. Hold
repair after the tree sees the later clocks. The ECO also asks for 15 ps of
setup in hand (``eco_setup_target``). Grid, placement and routing settings
are attempt 0's.

Result
------

After the tree the flow's estimate read +1.8 ps (attempt 0: +4.4). After
detailed routing, on the flow's extraction, setup was +19.7 ps and hold
+6.2 ps with one slew violation, where attempt 0 read -9.7 ps before its
ECO. Worst path of each class on the routed layout, before the ECO:

==================================  ==========  ==========
class                               attempt 0   attempt 1
                                    (final)     (routed)
==================================  ==========  ==========
commit age compare                  +4.6        +19.7
violation select                    +39.7       +59.4
CAM compare                         +20.9       +73.4
register to register                +4.6        +19.7
into an SRAM input                  +14.6       +32.1
after the store-set read            +229.7      +184.8
inside from ``sta_*``               +102.2      +81.0
inside to ``rbk_*``                 +145.3      +143.3
==================================  ==========  ==========

The routing stage ended with one short on M6 at (146.15, 19.07) um, in the
column west of the load-queue regfiles' pins. The ECO took up the wires of
44 nets for the slew violation and the marker, and its detailed route then
stayed at 4 to 9 violations in the same column (x = 146.1 to 146.2 um,
y = 12.7 to 20.0 um, V4 to M6) for 19 minutes of wall time without
converging. The run was stopped there, and this layout was not finished.

Decision
--------

The useful skew is kept: it takes the closest classes 15 to 50 ps up at the
routed stage. The next attempt adds the grade's supply metal, which moves
the placement, and shows whether that column closes.
