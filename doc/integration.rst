Integration notes
=================

``mdp`` goes into the chip as a hard block on the seven-layer stack (M1 to
M7). This document gives the chip team what it needs to place, feed, clock,
reset and test the block. The behaviour behind the ports is in the interface
document (Interface of mdp, "Ports" and "Port timing"), and the budgets and
exceptions are in the timing constraints (Timing constraints of mdp).

Release 1.5 lays out both grades again with the same outline, pins,
abstract, feed lattice and grid; its timing models and stand-alone
constraints are in ``views/`` and ``views/1200/``. The clock, supply, IR,
power and scan figures below are still those of the layouts of releases 1.1
to 1.3 and have not been taken again from the release 1.5 layouts; the
README gives that release's IR and timing figures.

Every figure up to "Release 1.2" comes from the layout of release 1.1 and
the checks run on it. Release 1.1 is commit ``c830ed1``, whose layout is
that of commit ``115bae3`` byte for byte and the same as that of release 1.0
(``82186a1``); only the feed lattice differs from release 1.0. The section
"Release 1.2: the IR ECO layout" gives the figures that the ECO changes. ``make
integration-figures`` prints them all, each with the file it was read from.
It runs ``flow/integration_figures.tcl`` once per corner on the final
database and its extracted parasitics, brings the own IR
check up to date, and hands the results to
``scripts/integration_figures.py``. A new layout needs a new run, and the
tables below are then updated from its output. On an up-to-date build the
target takes about 4 s, and about a minute when the IR check has to be run
again.

Outline
-------

The die is a 2:1 box with its northeast quarter cut away, so both the die
and the core are an L. Coordinates are in um from the die origin at the
southwest corner.

=======================  ================================================
item                     value
=======================  ================================================
die bounding box         (0, 0) to (252.72, 127.44), 32,207 um2
die outline              (0, 0), (0, 127.44), (127.44, 127.44),
                         (127.44, 64.80), (252.72, 64.80), (252.72, 0)
die area of the L        24,359 um2
notch                    (127.44, 64.80) to (252.72, 127.44),
                         125.28 x 62.64
core bounding box        (1.08, 1.08) to (251.64, 126.36)
core lower leg           x 1.08 to 251.64, y 1.08 to 63.72
core west leg            x 1.08 to 126.36, y 63.72 to 126.36
core area of the L       23,543 um2
core to die margin       1.08 on every edge, the notch included
rows                     464 rows of 0.270 um
=======================  ================================================

Nothing of the block lies in the notch, and no pin stands on the two edges
that face it. The abstract leaves the notch to the chip, which can place the
L1 data cache tags there and route across it (see "Abstract" below).

Pins
----

The block has 869 signal pins and the two supply nets. Signal pins are on M4
on the west and east edges and on M5 on the south and north edges, with
every pin 0.084 um long into the block and 0.024 um wide.

=====  =====  ====  ==================
edge   layer  pins  closest pitch (um)
=====  =====  ====  ==================
west   M4     326   0.192
south  M5     366   0.240
east   M4     43    1.392
north  M5     134   0.480
=====  =====  ====  ==================

The table gives each bus with the span of its pin centres along its edge: y
on the west and east edges, x on the south and north edges. On the west edge
the buses run from south to north, and on the south and north edges from
west to east.

==========================  ====  ===  =====  =====  ===========================
port                        bits  dir  edge   layer  centres along the edge (um)
==========================  ====  ===  =====  =====  ===========================
``prd_st_ssid[15:0]``       16    out  west   M4     39.76 to 43.69
``prd_st_valid[1:0]``       2     out  west   M4     43.93 to 44.22
``prd_ld_store_seq[19:0]``  20    out  west   M4     44.46 to 49.45
``prd_ld_wait[1:0]``        2     out  west   M4     49.69 to 49.98
``prd_ld_valid[1:0]``       2     out  west   M4     50.22 to 50.51
``iss_ld_ready``            1     out  west   M4     50.75
``iss_ready``               1     out  west   M4     51.04
``iss_region[9:0]``         10    in   west   M4     51.28 to 53.63
``iss_st_seq[19:0]``        20    in   west   M4     53.92 to 58.86
``iss_st_pc[95:0]``         96    in   west   M4     59.15 to 84.01
``iss_st_valid[1:0]``       2     in   west   M4     84.30 to 84.54
``iss_ld_seq[19:0]``        20    in   west   M4     84.78 to 89.77
``iss_ld_pc[95:0]``         96    in   west   M4     90.06 to 114.92
``iss_ld_valid[1:0]``       2     in   west   M4     115.16 to 115.45
``scan_out[16:0]``          17    out  west   M4     117.42 to 121.12
``scan_in[16:0]``           17    in   west   M4     121.31 to 125.00
``test_mode``               1     in   west   M4     125.20
``scan_en``                 1     in   west   M4     125.44
``clk_core``                1     in   south  M5     136.72
``rst_core_n``              1     in   south  M5     137.68
``lda_valid[1:0]``          2     in   south  M5     156.54 to 156.78
``lda_seq[19:0]``           20    in   south  M5     157.07 to 161.87
``lda_addr[87:0]``          88    in   south  M5     162.11 to 184.09
``lda_mask[15:0]``          16    in   south  M5     184.33 to 188.12
``sta_valid[1:0]``          2     in   south  M5     190.14 to 190.38
``sta_seq[19:0]``           20    in   south  M5     190.67 to 195.52
``sta_addr[87:0]``          88    in   south  M5     195.76 to 218.03
``sta_mask[15:0]``          16    in   south  M5     218.27 to 222.11
``sta_pc[95:0]``            96    in   south  M5     222.35 to 246.64
``sta_ssid[15:0]``          16    in   south  M5     246.88 to 250.72
``cmt_flush_seq[9:0]``      10    in   east   M4     3.08 to 15.66
``cmt_flush_valid``         1     in   east   M4     17.05
``cmt_commit_seq[9:0]``     10    in   east   M4     18.44 to 31.02
``cmt_commit_valid``        1     in   east   M4     32.41
``rbk_store_seq[9:0]``      10    out  east   M4     33.80 to 46.38
``rbk_load_seq[9:0]``       10    out  east   M4     47.77 to 60.35
``rbk_valid``               1     out  east   M4     61.74
``clk_uncore``              1     in   north  M5     3.08
``unc_cfg_valid``           1     in   north  M5     3.56
``unc_cfg_data[63:0]``      64    in   north  M5     4.09 to 35.24
``unc_cfg_ready``           1     out  north  M5     35.77
``rst_uncore_n``            1     in   north  M5     36.25
``unc_hint_valid``          1     out  north  M5     36.73
``unc_hint_ready``          1     in   north  M5     37.26
``unc_hint_data[63:0]``     64    out  north  M5     37.74 to 68.94
==========================  ====  ===  =====  =====  ===========================

Some inputs are not used inside the block, and their pins have no load: the
unused low PC bits ``iss_st_pc[49:48,1:0]`` and ``sta_pc[49:48,1:0]``, the
byte-offset bits ``lda_addr[46:44,2:0]`` and ``sta_addr[46:44,2:0]``, and
``unc_cfg_data[55:10]``, which no packet uses (66 pins in all). The outputs
``unc_hint_data[61:48]`` come from no register, because no hint or status
word uses those bits. The chip may leave the unused inputs undriven only if
its own rules allow floating gates on a block pin. Otherwise it should tie
them.

Clocks
------

``clk_core`` enters on the south edge at x = 136.72 um and ``clk_uncore`` on
the north edge at x = 3.08 um. The two clocks are asynchronous, and the
block's trees are not balanced against each other.

The insertion delay below is the latency of the rising edge from the clock
port to each register clock pin. It is timed on the final layout with its
extracted parasitics, with propagated clocks and no on-chip variation
derates, one corner per session. The port is driven by the constraints'
input driver (``BUFx4_ASAP7_75t_R``), which gives 44.5 ps of slew on
``clk_core`` and 29.2 ps on ``clk_uncore`` at SS (21.4 ps and 14.4 ps at
FF). The timer gives each pin an early and a late arrival, and we quote the
point midway between them. The two differ by at most 16.9 ps at SS and
8.7 ps at FF.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - count
     - min
     - mean
     - max
   * - SS
     - ``clk_core``
     - registers
     - 8,672
     - 228.3
     - 241.2
     - 302.6
   * - SS
     - ``clk_core``
     - SRAM clock pins (estimate)
     - 14
     - 213.0
     - 284.8
     - 319.3
   * - SS
     - ``clk_uncore``
     - registers
     - 230
     - 107.7
     - 109.0
     - 111.6
   * - FF
     - ``clk_core``
     - registers
     - 8,672
     - 130.1
     - 142.2
     - 189.8
   * - FF
     - ``clk_core``
     - SRAM clock pins (estimate)
     - 14
     - 123.4
     - 166.2
     - 187.9
   * - FF
     - ``clk_uncore``
     - registers
     - 230
     - 62.0
     - 63.2
     - 64.5

The chip's tree should be balanced against the port registers, which are
the flops that capture the inputs and launch the outputs. They stay on the
free-running clock, and the port budgets of the constraints count from the
register nearest their mean (Timing constraints of mdp, "Port budgets").

.. list-table:: Port registers (ps)
   :header-rows: 1

   * - corner
     - clock
     - registers
     - ports
     - pins
     - min
     - mean
     - max
     - skew
   * - SS
     - ``clk_core``
     - inputs and outputs
     - 677
     - 686
     - 228.3
     - 238.7
     - 245.5
     - 17.3
   * - SS
     - ``clk_uncore``
     - inputs and outputs
     - 72
     - 205
     - 107.7
     - 108.9
     - 110.6
     - 2.9
   * - SS
     - ``clk_uncore``
     - clock gates behind inputs
     - 2
     - 9
     - 61.5
     - 82.6
     - 85.7
     - 24.2
   * - FF
     - ``clk_core``
     - inputs and outputs
     - 677
     - 686
     - 132.5
     - 141.8
     - 147.0
     - 14.5
   * - FF
     - ``clk_uncore``
     - inputs and outputs
     - 72
     - 205
     - 62.0
     - 63.1
     - 64.2
     - 2.2
   * - FF
     - ``clk_uncore``
     - clock gates behind inputs
     - 2
     - 9
     - 36.4
     - 48.3
     - 49.9
     - 13.6

On ``clk_core`` the input flops alone span 228.3 to 245.5 ps and the output
flops 231.6 to 242.2 ps at SS. The uncore inputs go straight into the words
of the configuration FIFO, so each ``unc_cfg_data`` bit has eight capturing
flops. ``unc_cfg_valid`` and ``unc_hint_ready`` also reach the enables of
nine clock gates (one per configuration FIFO word and the hint FIFO's read
gate). Those gates sit higher in the tree than the flops, so these two
inputs are checked against an earlier clock and their setup window is the
tighter one on that side. The SRAM clock pins hang on buffers of their own
after the tree (Floorplan and clocking, "Clocks"), and their arrivals depend
on the pin loads of the typical-only SRAM views, so they are estimates.

Resets
------

``rst_core_n`` (south edge, x = 137.68 um, beside ``clk_core``) and
``rst_uncore_n`` (north edge, x = 36.25 um, between ``unc_cfg_ready`` and
``unc_hint_valid``) are active low. Each is asserted asynchronously and
released through a synchronizer of its own domain, so the chip needs no
timing relation between a reset edge and either clock. Each reset must stay
asserted for at least 7.6 ns, and each domain can be reset alone. The
behaviour of the block during and after each reset is in the interface
document (Interface of mdp, "Resets").

For the chip's timing, each reset pin has one core period (937 ps) for wire
and logic inside the block and no removal check at the pin. Note that the
path from ``rst_uncore_n`` to ``unc_hint_valid`` and ``unc_cfg_ready`` leaves
only 92 ps inside the block, because those outputs keep their 845 ps budget
(Timing constraints of mdp, "Exceptions"). With ``test_mode`` high the reset
synchronizers pass the pins straight through, so the tester controls both
resets.

Supply
------

The block is fed on M7 at the points of the chip's feed lattice. The lattice
has a pitch of 30 um in both directions for each rail. VDD is fed at
(7.5 + 30i, 9.585 + 30j) um and VSS at (10.5 + 30i, 5.835 + 30j) um from the
die origin, so each VSS point stands 3 um east and 3.75 um south of a VDD
point. Points outside the L or within 3 um of its edges are dropped, which
leaves 26 VDD and 24 VSS feed points. The block's M7 straps are 0.544 um
wide, one of each rail every 6 um, VDD at x = 7.5 + 6k um and VSS 3 um on.
The layout has 41 VDD and 42 VSS straps. Every feed point lands on an M7
strap of its own rail where an M6 strap of that rail crosses it, so the
chip's via stack at a point meets the block's V6 array there. The abstract
keeps the straps under the feed points as its VDD and VSS pins, and the
lattice is written into the sign-off configuration from the die width
(Floorplan and clocking, "Power grid"). The phase of the lattice was chosen
for the block: a chip whose lattice lands elsewhere moves the block by whole
lattice pitches, or must repeat the IR check with its own points.

The current through the feed points was taken from the own IR check on the
workload at the typical corner (0.7 V). The solver reports the current in
every resistor of each rail. A feed point is tied to its source over a square
as wide as the strap, so the current that it delivers is the sum of the
currents in the resistors that leave its square. The script checks that all
squares of a rail together carry the rail's power divided by the supply
to within 1%, and they agree to 0.1 mA. Both rails carry the same total.

.. list-table:: Current at the feed points on the workload, per rail
   :header-rows: 1

   * - SRAM load
     - power (mW)
     - per rail (mA)
     - mean per point (mA)
     - largest VDD point (mA)
     - largest VSS point (mA)
   * - specified, 1.8 and 2.2 mW per SRAM
     - 48.6
     - 69.4
     - 2.67 (VDD), 2.90 (VSS)
     - 3.88 at (67.5, 99.585)
     - 4.01 at (160.5, 35.835)
   * - the SRAM views' own (estimate)
     - 92.6
     - 132.3
     - 5.09 (VDD), 5.51 (VSS)
     - 9.73 at (127.5, 9.585)
     - 8.34 at (160.5, 35.835)

At the views' load the largest points stand on the rows over the south band
of regfiles. The smallest carry 1.13 mA (VDD) and 1.92 mA (VSS) at the
specified load.

IR budget
---------

The specification gives the block 3% of the supply per rail (21 mV of
0.7 V). In a hierarchy the drops of the levels add, so the chip's own drop
from its bumps to the feed points comes on top of the block's. The block's
figures assume an ideal voltage source at every lattice point on M7, each a
square as wide as the strap it lands on (0.544 um), and no bump size or
package. The chip must therefore hold its own drop to the feed points
within its own budget, at the currents given above.

Two checks solve both rails of the final layout on the workload's activity
at the typical corner. The sign-off command's ir check loads each SRAM with
its view's own power, 5.87 mW for each regfile and 3.00 mW for each RAM,
which is about three times the specification's estimate for a regfile. It
can only add to a view's power, so it cannot run at the specified load. The
own check (``make check-ir``) runs at both loads, and at the views' load it
reads up to 0.3 points above the command (runs/grid-02-feed-lattice.rst).

.. list-table:: Static IR drop of the block (release 1.1 layout)
   :header-rows: 1

   * - SRAM load and check
     - VDD
     - VSS
     - against 3%
   * - specified (26.8 mW for 14 SRAMs, total 48.6 mW), own check
     - 14.7 mV, 2.10%
     - 15.9 mV, 2.27%
     - both rails within the limit
   * - the SRAM views' own (70.7 mW, total 92.6 mW, estimate), own check
     - 20.4 mV, 2.92%
     - 20.2 mV, 2.88%
     - both rails within the limit
   * - the SRAM views' own (70.66 mW, total 92.44 mW, estimate), sign-off
       command
     - 19.6 mV, 2.798%
     - 18.1 mV, 2.592%
     - both rails within the limit

Every worst point lies in the bottom rows of the channel between the two
load-queue regfiles, near (183, 1.4) um for VDD and (183, 3.2) um for VSS,
where the rows in front of the regfile pins have no M5 strap of their own.
The command names the cells with power nearest those points (``input13027``
for VDD and ``clkbuf_leaf_144_clk_core`` for VSS). The chip's own drop to
the feed points comes on top of these figures, and at the views' load the
release 1.1 layout leaves it only 0.2 points of the 3%. Release 1.2 leaves
it more than half a point (below).

Power on the workload
---------------------

The power below comes from the same IR check run: the workload on the final
netlist at 1.067 GHz, the typical corner and 0.7 V. Logic activity comes
from the simulation dump, and the SRAM figures come from their typical-only
views, so they are estimates. The specification's estimate of 1.8 mW per
regfile and 2.2 mW per RAM (26.8 mW for the 14 SRAMs) is far lower than the
views' 70.7 mW.

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
     - total
   * - sequential
     - 3.37
     - 0.54
     - 0.03
     - 3.94
   * - combinational
     - 3.61
     - 10.71
     - 0.12
     - 14.43
   * - clock
     - 1.42
     - 2.04
     - 0.00
     - 3.47
   * - logic
     - 8.40
     - 13.28
     - 0.15
     - 21.84
   * - SRAMs (estimate)
     - 68.92
     - 0.00
     - 1.80
     - 70.73
   * - total
     - 77.33
     - 13.28
     - 1.95
     - 92.57

The sign-off command's power check runs the same workload and reads 92.44 mW
in all: 70.66 mW in the SRAMs (estimate), 3.73 mW sequential, 14.71 mW
combinational and 3.34 mW in the clock tree, 21.78 mW of logic. It takes
its activity from its own simulation of the whole workload (2,986 ns)
without cell delays, while the own check reads the dump of the netlist run
over the measured window (292 to 2,655 ns). The logic totals differ by
0.3%, and the groups by up to 6% (sequential 3.73 against 3.94 mW). We did
not trace the group differences further.

Scan
----

The block has 17 scan chains with 8,876 scan flops. Chains 0 to 15 shift on
``clk_core`` and chain 16 on ``clk_uncore``. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` and ``test_mode`` are held
high during shift. The scan ports are on the west edge. Shift runs at
100 MHz, with both clocks at 10 ns and 3 ns of the period for the logic
outside the block on each scan port (Timing constraints of mdp). The tester
drives both clocks from one 100 MHz source, but the two trees are not
balanced against each other, so capture must pulse one domain at a time.

The kit's scan flops have only a QN output, and the chain files state that
every flop passes its SI inverted to QN. We checked this in the final
netlist by walking each chain from its ``scan_in`` through every flop to its
``scan_out``. Every flop is a QN-only cell, and the buffers between the flops
hold an even number of inverters on every chain. A chain with an odd number
of flops therefore delivers its data inverted at ``scan_out``, and the
pattern generator must take that into account.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 8
     - ``clk_core``
     - 542
     - true
   * - 1 to 3, 5 to 7, 9 to 15
     - ``clk_core``
     - 541
     - inverted
   * - 16
     - ``clk_uncore``
     - 217
     - inverted

Views
-----

``make views`` writes the hand-off views from the final layout, and the
small text views are kept in ``views/``:

* The abstract (``mdp.lef``) has the die's bounding box as its size and the
  L as its outline. Signal pins are the layout's own, and VDD and VSS are the
  M7 straps under the feed points.
* Timing models at SS, FF and TT (``mdp_ss.lib``, ``mdp_ff.lib``,
  ``mdp_tt.lib``) are each written in mission mode in a session of their own.
* Stand-alone constraints are given for the three modes (``mdp_func.sdc``,
  ``mdp_shift.sdc``, ``mdp_capture.sdc``).
* The merged GDS that sign-off judged, the logic and physical netlists and
  one copy of the parasitics per corner stay in ``build/views/``.

The SRAM views exist at the typical corner only and serve every corner. Every
arc through an SRAM in the timing models, the SRAMs' share of the leakage,
the SRAM power, the IR drop and feed currents at the views' own load, and
the SRAM clock-pin arrivals above are therefore estimates. The SRAMs are
empty cells in the GDS, so the chip must merge the real macro layouts before
its own DRC and LVS. The committed views are those of the layout of commit
``115bae3``, and no figure here is read from them.

Abstract
~~~~~~~~

A LEF macro has only a rectangular size, so the abstract's ``SIZE`` is the
die's bounding box, 252.72 x 127.44 um. The L is drawn on the ``OVERLAP``
layer as two rectangles, the lower leg from (0, 0) to (252.72, 64.8) and the
west leg from (0, 64.8) to (127.44, 127.44), and every obstruction stops at
the same edges. M1 to M7 are obstructed over the whole L, so the chip has no
track inside the block. No pin, obstruction or other shape of the block lies
in the notch, so the chip can place cells and macros there and route across
it on every layer.

The chip's technology LEF must define the ``OVERLAP`` layer, which neither
the kit's technology LEF nor our seven-layer copy of it does::

    LAYER OVERLAP
      TYPE OVERLAP ;
    END OVERLAP

A placer that reads the ``OVERLAP`` shapes lets other cells and macros into
the bounding box outside the L, as OpenROAD's detailed placer does. A tool
that knows only ``SIZE`` and ignores ``OVERLAP`` treats the whole bounding
box as the block's. It keeps cells out of the notch, but it may still route
over the notch, on every layer, because no obstruction lies there. OpenROAD
with a technology LEF that lacks the layer warns, drops the outline and then
behaves the same way. The ``OVERLAP`` rectangles stand last in the ``OBS``
section, because OpenROAD drops the rest of the section from a layer that it
does not know, and the metal obstructions must survive.

Note that the abstract obstructs the L up to its edges, while the block's
own M1 ends 1.07 um inside the edges that face the notch. The M1 rail of a
standard cell reaches 9 nm past the cell, so a cell in the row beside the
lower leg overlaps the M1 obstruction in the abstract but nothing of the
block. OpenROAD's router does not check a placed cell against an
obstruction, and neither does our test. A chip tool that does should keep
the row beside the lower leg (0.27 um) free.

``make check-views`` places three cells in the notch of a small top, one of
them in the inner corner against both legs, routes two nets across it and
checks the result (Hand-off views, "Test").

Release 1.2: the IR ECO layout
------------------------------

Release 1.2 (commit ``ebfe985``, ``runs/signoff-08-whole.rst``) is
release 1.1's layout with supply metal added below M7 and
some signal wires routed again around it (``make eco-ir``, build folder
``build/eco``, ``runs/eco-ir-01-metal.rst``). The cells, fill, netlist,
pins, outline, M7 straps and feed lattice are those of release 1.1, and the
sign-off command's frozen check holds the ECO to that. For the chip:

* The abstract ``views/eco/mdp.lef`` is release 1.1's ``views/mdp.lef``
  byte for byte: the same size, L outline, pins, supply pins and
  obstructions. The feed lattice and its phase are unchanged.
* The timing models and stand-alone constraints in ``views/eco/`` are
  written from the ECO layout's own parasitics. Setup slack at SS is
  within 1 ps of release 1.1's and hold slack at FF is the same (flow's
  extraction: +65.4 and +10.2 ps). The clock figures of "Clocks" move by at
  most 0.9 ps (``make eco-integration-figures``): the latest SRAM clock pin
  at SS arrives at 320.2 ps against 319.3 ps, and the port registers at SS
  span 228.5 to 245.8 ps against 228.3 to 245.5 ps.
* Power on the workload is 92.59 mW in the own check (92.57 mW for release
  1.1); the tables above stand.

The IR drop of the ECO layout, from ``make eco-check-ir`` (own check) and
the sign-off command's ir check on the same layout:

.. list-table:: Static IR drop of the block (release 1.2 layout)
   :header-rows: 1

   * - SRAM load and check
     - VDD
     - VSS
     - against the ECO's goal of 2.5%
   * - specified (26.8 mW for 14 SRAMs, total 48.7 mW), own check
     - 12.7 mV, 1.81%
     - 10.6 mV, 1.52%
     - both rails within the goal
   * - the SRAM views' own (70.7 mW, total 92.6 mW, estimate), own check
     - 17.0 mV, 2.42%
     - 16.6 mV, 2.37%
     - both rails within the goal
   * - the SRAM views' own (estimate), sign-off command
     - 15.9 mV, 2.278%
     - 15.6 mV, 2.236%
     - both rails within the goal

At the views' load the worst VDD point is now ``clkbuf_leaf_144_clk_core``
at (182.6, 3.5) um in the bottom rows of the load-queue channel, and the
worst VSS point is the centre of ``u_ssit.bank[5]`` (111.5, 18.7) um. The
block thus leaves the chip 0.7 points (VDD) and 0.76 points (VSS) of the
3% at the views' load, about 5 mV per rail, for its own drop to the feed
points at the currents below.

.. list-table:: Current at the feed points on the workload, per rail (release 1.2 layout, own check)
   :header-rows: 1

   * - SRAM load
     - power (mW)
     - per rail (mA)
     - mean per point (mA)
     - largest VDD point (mA)
     - largest VSS point (mA)
   * - specified, 1.8 and 2.2 mW per SRAM
     - 48.7
     - 69.6
     - 2.67 (VDD), 2.90 (VSS)
     - 4.13 at (127.5, 9.585)
     - 3.98 at (70.5, 95.835)
   * - the SRAM views' own (estimate)
     - 92.6
     - 132.3
     - 5.09 (VDD), 5.51 (VSS)
     - 10.46 at (127.5, 9.585)
     - 8.26 at (160.5, 35.835)

The smallest points carry 1.13 mA (VDD) and 1.92 mA (VSS) at the specified
load, and 1.29 and 2.74 mA at the views' load. The second VDD strap of the
feed row takes part of the south band's current to the points at
x = 67.5 to 127.5 um, so the largest VDD point carries 0.73 mA more than on
release 1.1's layout.

Release 1.3: the 1.2 GHz grade
------------------------------

The 1.2 GHz grade, ``mdp_1200``, takes the same place in the chip as the
1.067 GHz grade: the same outline, L and notch, pins in the same places and
on the same layers, the same feed lattice and M7 straps, and the same
abstract. Its own layout has ``clk_core`` at 833.3 ps (``make grade-final``,
build folder ``build/g1200``, run records grade-01 to grade-05). Its views
are in ``views/1200/``:

* ``views/1200/mdp.lef`` is ``views/mdp.lef`` byte for byte: size, L
  outline, signal pins, supply pins and obstructions.
* ``mdp_ss.lib``, ``mdp_ff.lib`` and ``mdp_tt.lib`` are the grade's timing
  models, and ``mdp_func.sdc``, ``mdp_shift.sdc`` and ``mdp_capture.sdc``
  its stand-alone constraints: ``clk_core`` at 833.3 ps, core port budgets
  of 333 ps (issue, load address, commit, predictions), 418 ps (``sta_``)
  and 458 ps (``rbk_``), the uncore link's 845 ps, and a bound of 833 ps on
  the crossings and resets.

Clocks of the grade's layout (``make grade-integration-figures``, timed as
under "Clocks"):

.. list-table:: Insertion delay of the 1.2 GHz grade (ps)
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - count
     - min
     - mean
     - max
   * - SS
     - ``clk_core``
     - registers
     - 8,672
     - 253.4
     - 268.7
     - 314.4
   * - SS
     - ``clk_core``
     - SRAM clock pins (estimate)
     - 14
     - 228.9
     - 298.6
     - 340.0
   * - SS
     - ``clk_uncore``
     - registers
     - 230
     - 103.0
     - 105.1
     - 106.6
   * - FF
     - ``clk_core``
     - registers
     - 8,672
     - 148.6
     - 158.1
     - 196.9
   * - FF
     - ``clk_core``
     - SRAM clock pins (estimate)
     - 14
     - 130.0
     - 175.3
     - 201.9
   * - FF
     - ``clk_uncore``
     - registers
     - 230
     - 59.9
     - 61.6
     - 62.8

The registers of ``u_lq.removed_q``, ``u_lq.lq_match_q`` and
``u_violation.v2_tag_q`` are clocked one buffer later on purpose (useful
skew), which widens the spread of ``clk_core`` at the registers. The port
registers of ``clk_core`` span 255.0 to 271.9 ps at SS and 149.2 to
163.2 ps at FF, so a top that balances its tree to the grade's ports should
take a mean of about 262 ps (SS) and 155 ps (FF) at the port registers, against 239 and 142 ps
for the 1.067 GHz grade's layout.

Power on the workload at 1.2 GHz is 105.2 mW at the typical corner in the
own check: 25.9 mW of logic and 79.3 mW in the SRAMs' views (an estimate).
At the specified SRAM load scaled with frequency (2.02 mW for each 1R1W and
2.47 mW for each single-port macro, 30.1 mW in all) the total is 56.0 mW.

.. list-table:: Static IR drop of the 1.2 GHz grade
   :header-rows: 1

   * - SRAM load and check
     - VDD
     - VSS
     - against the grade's goal of 2.5%
   * - specified, scaled to 1.2 GHz (total 56.0 mW), own check
     - 10.9 mV, 1.55%
     - 12.0 mV, 1.72%
     - both rails within the goal
   * - the SRAM views' own (79.3 mW, total 105.2 mW, estimate), own check
     - 16.2 mV, 2.31%
     - 16.2 mV, 2.31%
     - both rails within the goal
   * - the SRAM views' own (estimate), sign-off command
     - 16.4 mV, 2.35%
     - 14.7 mV, 2.11%
     - both rails within the goal

The command's figures are from signoff-09 on the grade's layout, whose
worst points are the centres of ``u_ssit.bank[4]`` (VDD) and ``bank[5]``
(VSS). The grade leaves the chip 0.65 points (VDD) and 0.89 points (VSS) of
the 3% at the views' load for its own drop to the feed points, at the
currents below.

.. list-table:: Current at the feed points on the workload, per rail (1.2 GHz grade, own check)
   :header-rows: 1

   * - SRAM load
     - power (mW)
     - per rail (mA)
     - mean per point (mA)
     - largest VDD point (mA)
     - largest VSS point (mA)
   * - specified, scaled to 1.2 GHz
     - 56.0
     - 80.0
     - 3.08 (VDD), 3.33 (VSS)
     - 4.75 at (157.5, 9.585)
     - 4.49 at (70.5, 95.835)
   * - the SRAM views' own (estimate)
     - 105.0
     - 150.3
     - 5.78 (VDD), 6.26 (VSS)
     - 11.79 at (127.5, 9.585)
     - 9.63 at (70.5, 5.835)

Release 1.4: status and clear
-----------------------------

Release 1.4 adds the status and clear packet (opcode 0x08) to both speed
grades as a functional ECO on their released layouts: ``mdp_clear`` on
release 1.2's layout at 1.067 GHz and ``mdp_1200_clear`` on release 1.3's
layout at 1.2 GHz. The packet sends a status word as 0x06 does and restarts
the three status counters (Interface of mdp, "Uncore link"). Nothing else
that a port shows changes. Releases 1.1 to 1.3 accept 0x08 and send nothing
for it, so software that waits for the word must know which release it
talks to.

The views of the two ECO layouts are in ``views/clear/`` (``mdp_clear``)
and ``views/1200_clear/`` (``mdp_1200_clear``):

* ``mdp.lef`` is release 1.1's ``views/mdp.lef`` byte for byte in both, so
  the block takes the same place in the chip with the same pins, supply
  pins, obstructions and feed lattice.
* The timing models (``mdp_ss.lib``, ``mdp_ff.lib``, ``mdp_tt.lib``) and
  the stand-alone constraints (``mdp_func.sdc``, ``mdp_shift.sdc``,
  ``mdp_capture.sdc``) are rebuilt from each ECO layout. A chip that takes
  release 1.4 uses them in place of those in ``views/eco/`` or
  ``views/1200/``.

The clock, power and IR figures above are those of the released layouts.
The figures of the two ECO layouts will be given here, each with the run
that produced it.

Seven-layer stack
-----------------

``mdp`` is routed on M1 to M7 only, and the supply is fed at points on M7.
The ASAP7 kit describes nine metal layers and a pad layer, so before the
floorplan we derive a reduced copy of the kit's technology files with
``scripts/setup_stack.py``. The placer, the router, the parasitic estimates
and the GDS stream then see no layer above M7. Any block that is closed on a
shorter stack of the same kit can call the script as it is and name its own
top layer.

The script reads five files from the kit's platform folder and writes a
copy of each, less every routing and cut layer above the top layer and
everything that names one. All that is kept is copied byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - kit file
     - output
     - removed with the top at M7
   * - ``lef/asap7_tech_1x_201209.lef``
     - ``asap7_tech_7m.lef``
     - layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89 and VIA9Pad,
       via rules M8_M7, M9_M8 and Pad_M9
   * - ``setRC.tcl``
     - ``setRC.tcl``
     - the ``set_layer_rc`` lines of V7 and V8
   * - ``openRoad/make_tracks.tcl``
     - ``make_tracks.tcl``
     - the ``make_tracks`` lines of M8, M9 and Pad
   * - ``KLayout/asap7.lyt``
     - ``KLayout/asap7.lyt``
     - the nine layer-map entries of M8, M9 and V7 to V9, the three
       connections through V7, V8 and V9, and the symbols of V7, M8, V8, M9
       and V9
   * - ``KLayout/asap7.lyp``
     - ``KLayout/asap7.lyp``
     - the 19 entries on GDS layers 75, 80, 85, 90 and 95

A layer is removed when it is a routing or cut layer that follows the top
layer in the technology LEF, which lists its layers from the bottom up. A
VIA or VIARULE block goes when one of its ``LAYER`` statements names a
removed layer, and a Tcl line goes when its ``set_layer_rc`` or
``make_tracks`` does. In the layer properties an entry goes when its source
is on the GDS layer of a removed layer. The output LEF is named after the
number of routing layers it keeps (``asap7_tech_5m.lef`` for a top at M5).

Calling the script
~~~~~~~~~~~~~~~~~~

::

    python3 scripts/setup_stack.py --kit $FLOW_HOME/platforms/asap7 --out build/platform [--top LAYER]

===============  ============================================================
argument         meaning
===============  ============================================================
``--kit DIR``    the kit's platform folder (required)
``--out DIR``    folder for the five outputs, made if missing (required)
``--top LAYER``  top routing layer to keep, M7 when not given
===============  ============================================================

Our flow calls it from the ``platform`` target with ``--kit
$(KIT_DIR) --out build/platform``. Another block can do the same from its
own make rule, for example::

    $(PLATFORM_DIR)/asap7_tech_6m.lef: scripts/setup_stack.py
    	python3 scripts/setup_stack.py --kit $(FLOW_HOME)/platforms/asap7 \
    	  --out $(PLATFORM_DIR) --top M6

``--help`` lists the inputs, outputs, removals and exit status. On success
the script prints one line per file with what it removed. It derives all
five files before it writes any, so a kit it cannot strip leaves the output
folder as it was. A failure prints one line on standard error that names the
file and the layer or line involved.

======  ====================================================================
status  meaning
======  ====================================================================
0       the five files are written
1       a kit file is missing or unreadable, or an output cannot be written
2       bad arguments, or a top layer that is not a routing layer of the kit
3       something the script cannot classify: a layer without a known type,
        a non-stack layer above the top, a via naming an unknown layer, a
        Tcl line naming a layer of the wrong kind, a malformed layer-map
        entry, or a removed layer still named after stripping
4       nothing to remove from one of the five files
======  ====================================================================

We ran the script and the test below on the installed kit for every top
from M1 to M8, and each passed. A top of M9 stops with status 4, because
``setRC.tcl`` holds no value for V9 or Pad. Note that the ``<lef-files>`` entry of the derived
``.lyt`` still names the kit's nine-layer LEF. ``scripts/stream_gds.py``
hands KLayout the LEF files itself, and a block that reads DEF through the
``.lyt`` must do the same.

Test
~~~~

``scripts/check_stack.py`` compares the derived folder with the kit it came
from. It shares no code with the set-up script and works out on its own
which layers, vias and lines must go. It fails unless exactly those are gone
and everything else is unchanged, text for text after whitespace is
normalised. Every kept layer, via, via rule, property, spacing table and
site is compared, and so are the LEF's header statements, units and property
definitions, the order of its blocks, every other line of the two Tcl files
and every other element of the two KLayout files.

The check reads every block of both LEFs statement by statement. A block or
statement it has no reader for (such as a ``NONDEFAULTRULE``), a statement
without its semicolon, a Tcl line other than a comment, ``set_layer_rc``,
``set_wire_rc`` or ``make_tracks``, a KLayout file that is not well-formed
XML, or a missing file is a miss, never a pass. LEF comments are not
compared. The kit's technology LEF has no ``SITE`` block (the site is in the
cell LEFs, which the script does not touch), so the check prints a note
instead of a site comparison.

==============================  ============================================
target                          what it runs
==============================  ============================================
``make check-stack``            the check on ``build/platform``, top M7
``make check-stack-bad-case``   the check on a copy of ``build/platform``
                                with the M7 ``SPACING`` widened from 0.032
                                to 0.036 um by ``tests/cases/stack_bad_m7.py``.
                                The target passes only if the check fails
                                with that one miss and names M7.
==============================  ============================================

The bad case must print this miss::

    FAIL every kept layer unchanged (24; 1 differ, first LAYER M7: 'SPACING 0.032 ;' is 'SPACING 0.036 ;' in the stack)
