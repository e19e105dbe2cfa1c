1.2 GHz grade, attempt 2: the grade's supply metal in the grid script
=====================================================================

Attempt 0 on grid H read VDD 3.32% and VSS 3.45% in the own IR check at the
SRAM views' load with the grade's activity (``runs/grade-01-released-flow.rst``),
against the grade's goal of 2.5% (G3 in the design review). This attempt
keeps attempt 1's useful skew and ECO margin and draws the supply metal
before placement (``added_supply_metal`` in ``flow/settings_1200.tcl``):

* release 1.2's ECO metal (``flow/eco_ir_metal.tcl``), with the procedures
  of the ECO stage moved to ``flow/supply_metal.tcl`` so that the grid
  script and the ECO draw it alike;
* three further M6 straps: the second VDD strap of the feed row carried on
  west (x = 2 to 62 um) and east (133 to 163 um), a VSS strap at
  y = 6.451 um beside the VSS feed row from x = 62 to 163 um, and the VDD
  strap at y = 2.085 um carried on east to x = 210 um;
* stacks from the rails to the added M5 straps that land each V2 cut on an
  M3 stub of its own width, and V6 arrays under the added M6 straps with
  their cuts flush with the M7 edges (``exact_width_vias``), where release
  1.2's stacks and arrays break the stock deck's V2.M3.AUX.2 and
  V6.M7.AUX.2 rules.

Nothing is added on M7. Build ``build/g1200`` from commit c0a1d6d.

Timing
------

==========================================  ==========
figure                                      attempt 2
==========================================  ==========
after the clock tree (estimate)             +14.4
routed, before the ECO                      +17.4, hold -3.1, 1 slew
after the ECO                               +17.6, hold +9.4
router markers after the ECO                0
SLVT share                                  24.4%
grid share of M6 / M7                       18.5% / 23.1%
densest 30 um window, M6 / M7               20.8% / 24.0%
==========================================  ==========

The routing stage left two end-of-line markers at one flop of
``u_lfst``, which the ECO's marker round cleared by moving that cell.
Worst path of each class on the final layout:

==================================  ==========
class                               attempt 2
==================================  ==========
commit age compare                  +17.6
violation select                    +74.0
CAM compare                         +58.9
register to register                +17.6
into an SRAM input                  +34.3
after the store-set read            +241.4
inside from ``sta_*``               +77.7
inside to ``rbk_*``                 +151.6
==================================  ==========

Static drop, own check
----------------------

``make grade-check-ir`` with the grade's workload run (104.5 mW, 79.3 mW of
it in the SRAMs' views, an estimate):

===========================  ===================  ===================
load                         VDD                  VSS
===========================  ===================  ===================
specified, scaled to 1.2 GHz 1.54%                2.32%
the SRAM views' own          2.31%                2.94% (fails)
===========================  ===================  ===================

The VSS miss sits at one cell, ``clkbuf_leaf_11_clk_core`` at
(156.49, 37.80) um, in the first row above the south band between
``u_ssit.bank[7]`` and ``u_lq_ram.bank[0]``. The core M5 straps over the
band stop at the macros' halo and start again at y = 38.1 (VDD) and 38.3 um
(VSS), just above that row's rails, so from x = 143 to 170 um the row drew
its current along M1 and M2 from the channel straps. On a copy of this
final layout with metal only added (no routing), an M5 VSS strap at
x = 156.0 um over the row took the views' load to 2.29%, and carrying every
core strap of both rails down over the halo row to y = 37.5 um did the
same (VDD 2.31%, VSS 2.29% at the views' load; 1.54% and 1.71% at the
specified load).

Decision
--------

Attempt 3 draws the second of these, which holds for any cell that lands
in that row, in the grid script (``extend_straps_over_halo``).
