Integration notes
=================

``mdp`` goes into the chip as a hard block on the seven-layer stack (M1 to
M7). It comes in two speed grades of the same RTL: ``mdp`` with
``clk_core`` at 937.2 ps (1.067 GHz) and ``mdp_1200`` with ``clk_core`` at
833.3 ps (1.2 GHz). Both grades have the same outline, pins, abstract, feed
lattice and M7 straps, so either takes the same place in the chip. This
document gives the chip team what it needs to place, feed, clock, reset and
test the block. The behaviour behind the ports is in the interface document
(Interface of mdp, "Ports" and "Port timing"), and the budgets and
exceptions are in the timing constraints (Timing constraints of mdp).

Every figure below comes from the layouts of release 1.5, built at commit
``c57241c``, and the checks run on them. ``make integration-figures`` prints
the figures of ``mdp`` and ``make grade-integration-figures`` those of
``mdp_1200``, each with the file it was read from. A figure here comes from
the target of its grade unless it names a sign-off run or another target.
The target runs ``flow/integration_figures.tcl`` once per corner on the
final database and its extracted parasitics, brings the own IR check up to
date, and hands the results to ``scripts/integration_figures.py``. On an
up-to-date build it takes under a minute. A new layout needs a new run, and
the tables below are then updated from its output.

.. list-table:: The two grades
   :header-rows: 1

   * - item
     - ``mdp``
     - ``mdp_1200``
   * - ``clk_core`` period
     - 937.2 ps
     - 833.3 ps
   * - layout target and folder
     - ``make final``, ``build/flow``
     - ``make grade-final``, ``build/g1200/flow``
   * - final DEF, SHA-256
     - ``02bc3cb9...``
     - ``b154fb2b...``
   * - views
     - ``views/``
     - ``views/1200/``
   * - sign-off configuration
     - ``signoff/mdp.toml``
     - ``signoff/mdp_1200.toml``
   * - sign-off command
     - SIGNOFF PASS, plain and ``--release`` (signoff-14)
     - SIGNOFF PASS, plain and ``--release`` (signoff-14)
   * - placed cells (synthesized), sign-off command
     - 84,119 (66,457), signoff-14
     - 79,241 (64,732), signoff-14

Both grades were signed off from a clean checkout with an empty build
(signoff-14).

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
block's trees are not balanced against each other. The trees of the two
grades differ. ``mdp`` bounds each leaf cluster of its tree to 40 um
(``cluster_max_diameter`` in ``flow/settings.tcl``), and ``mdp_1200``
leaves its clusters unbounded and clocks the registers of ``u_lq.removed_q``
and ``u_lq.lq_match_q`` one buffer later on purpose (useful skew,
``flow/settings_1200.tcl``).

The insertion delay below is the latency of the rising edge from the clock
port to each register clock pin. It is timed on the final layout with its
extracted parasitics, with propagated clocks and no on-chip variation
derates, one corner per session. The port is driven by the constraints'
input driver (``BUFx4_ASAP7_75t_R``), which gives the slews in the first
table. The timer gives each pin an early and a late arrival, and we quote
the point midway between them. The two differ by at most 19.0 ps at SS and
9.9 ps at FF in ``mdp``, and by at most 23.1 ps and 11.2 ps in
``mdp_1200``.

.. list-table:: Slew at the clock ports (ps)
   :header-rows: 1

   * - corner
     - clock
     - ``mdp``
     - ``mdp_1200``
   * - SS
     - ``clk_core``
     - 53.3
     - 29.0
   * - SS
     - ``clk_uncore``
     - 30.2
     - 27.8
   * - FF
     - ``clk_core``
     - 24.9
     - 14.4
   * - FF
     - ``clk_uncore``
     - 14.9
     - 13.9

.. list-table:: Insertion delay, min / mean / max (ps)
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - count
     - ``mdp``
     - ``mdp_1200``
   * - SS
     - ``clk_core``
     - registers
     - 9,345
     - 256.7 / 273.8 / 320.6
     - 239.4 / 254.6 / 289.0
   * - SS
     - ``clk_core``
     - SRAM clock pins (estimate)
     - 14
     - 242.7 / 313.0 / 353.3
     - 223.0 / 285.5 / 330.5
   * - SS
     - ``clk_uncore``
     - registers
     - 231
     - 105.8 / 107.6 / 109.4
     - 101.8 / 104.3 / 106.4
   * - FF
     - ``clk_core``
     - registers
     - 9,345
     - 147.7 / 161.3 / 200.0
     - 144.8 / 154.6 / 181.4
   * - FF
     - ``clk_core``
     - SRAM clock pins (estimate)
     - 14
     - 141.4 / 183.1 / 204.9
     - 133.5 / 170.6 / 199.2
   * - FF
     - ``clk_uncore``
     - registers
     - 231
     - 61.7 / 63.0 / 64.5
     - 58.7 / 60.9 / 62.3

The chip's tree should be balanced against the port registers, which are
the flops that capture the inputs and launch the outputs. They stay on the
free-running clock, and the port budgets of the constraints count from the
register nearest their mean (Timing constraints of mdp, "Port budgets").
The skew is the spread between the earliest and the latest pin of a row.

.. list-table:: Port registers, min / mean / max and skew (ps)
   :header-rows: 1

   * - corner
     - clock
     - registers
     - ports
     - pins
     - ``mdp``
     - skew
     - ``mdp_1200``
     - skew
   * - SS
     - ``clk_core``
     - inputs and outputs
     - 677
     - 686
     - 259.6 / 268.1 / 294.1
     - 34.5
     - 243.3 / 250.4 / 257.0
     - 13.7
   * - SS
     - ``clk_uncore``
     - inputs and outputs
     - 72
     - 205
     - 105.8 / 107.5 / 109.4
     - 3.6
     - 101.8 / 104.3 / 106.4
     - 4.6
   * - SS
     - ``clk_uncore``
     - clock gates behind inputs
     - 2
     - 9
     - 61.5 / 82.1 / 85.3
     - 23.8
     - 57.9 / 78.3 / 81.2
     - 23.4
   * - FF
     - ``clk_core``
     - inputs and outputs
     - 677
     - 686
     - 151.7 / 158.6 / 170.5
     - 18.8
     - 148.6 / 154.1 / 159.2
     - 10.5
   * - FF
     - ``clk_uncore``
     - inputs and outputs
     - 72
     - 205
     - 61.7 / 63.0 / 64.5
     - 2.8
     - 58.7 / 60.9 / 62.3
     - 3.6
   * - FF
     - ``clk_uncore``
     - clock gates behind inputs
     - 2
     - 9
     - 36.0 / 48.6 / 50.7
     - 14.7
     - 33.7 / 46.1 / 48.1
     - 14.4

A top that balances its tree to the port registers of ``clk_core`` should
therefore take a mean of about 268 ps (SS) and 159 ps (FF) for ``mdp``, and
250 ps (SS) and 154 ps (FF) for ``mdp_1200``. At SS the input flops of
``clk_core`` alone span 260.0 to 294.1 ps and the output flops 259.6 to
269.3 ps in ``mdp``, against 243.3 to 256.9 ps and 247.7 to 257.0 ps in
``mdp_1200``.

The uncore inputs go straight into the words of the configuration FIFO, so
each ``unc_cfg_data`` bit has eight capturing flops. ``unc_cfg_valid`` and
``unc_hint_ready`` also reach the enables of nine clock gates (one per
configuration FIFO word and the hint FIFO's read gate). Those gates sit
higher in the tree than the flops, so these two inputs are checked against
an earlier clock and their setup window is the tighter one on that side.
The SRAM clock pins hang on buffers of their own after the tree (Floorplan
and clocking, "Clocks"), and their arrivals depend on the pin loads of the
typical-only SRAM views, so they are estimates.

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

For the chip's timing, each reset pin has one core period (937 ps in
``mdp``, 833 ps in ``mdp_1200``) for the wire and buffers up to its
synchronizer, and no removal check at the pin. In mission mode the pin
reaches only the synchronizer's asynchronous clear. The outputs that the
synchronized reset forces low (``unc_cfg_ready`` and ``unc_hint_valid`` on
the uncore side) are timed from the synchronizer on their own clock and
keep their full port budget (Timing constraints of mdp, "Exceptions").
With ``test_mode`` high the reset synchronizers pass the pins straight
through, so the tester controls both resets.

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
lattice pitches, or must repeat the IR check with its own points. All of
this holds for both grades.

Both grades add supply metal to the grid below M7, where the drop at the
SRAM views' load built up (Floorplan and clocking, "Added supply metal").
Nothing is added on M7, so the supply pins of the abstract are the same.
``mdp`` draws its metal on the routed layout, in a stage of its own
(``8_metal``, ``flow/metal.tcl``), and moves the cells under its via stacks
aside. ``mdp_1200`` draws it with the grid before placement
(``flow/pdn.tcl``), together with straps of its own. The table follows the
metal reports of ``make final`` and ``make grade-final``
(``build/flow/8_metal/metal.rpt``, ``build/g1200/flow/3_pdn/metal.rpt``).

.. list-table:: Supply metal added to the grid (x and y in um)
   :header-rows: 1

   * - metal
     - ``mdp``
     - ``mdp_1200``
   * - M5 straps just outside the regfile pin escapes of the south band's
       channels, VDD at x = 55.608, 63.192, 95.592 and 102.12, VSS at
       x = 133.32, 141.0, 172.2 and 179.928
     - all eight
     - all eight
   * - VDD M6 strap at y = 2.085 under the bottom rows of the load-queue
       channel
     - x = 167.2 to 184.9
     - x = 167.2 to 210.0
   * - second VDD M6 strap beside the VDD feed row, y = 10.201
     - x = 62.0 to 133.0
     - x = 2.0 to 163.0
   * - VSS M6 strap beside the VSS feed row, y = 6.451
     - none
     - x = 62.0 to 145.9 and 154.8 to 163.0
   * - core M5 straps carried down over the first row above the south
       band's halo
     - none
     - 23 VDD, 24 VSS

The current through the feed points was taken from the own IR check on the
workload at the typical corner (0.7 V). The solver reports the current in
every resistor of each rail. A feed point is tied to its source over a square
as wide as the strap, so the current that it delivers is the sum of the
currents in the resistors that leave its square. The script checks that all
squares of a rail together carry the rail's power divided by the supply
to within 1%, and the table gives their sum. Both rails carry the same
total. The specified SRAM load of ``mdp_1200`` is the specification's scaled
with frequency (see "IR budget").

.. list-table:: Current at the feed points on the workload, per rail (own check)
   :header-rows: 1

   * - grade
     - SRAM load
     - power (mW)
     - per rail (mA)
     - mean per point (mA)
     - largest VDD point (mA)
     - largest VSS point (mA)
   * - ``mdp``
     - specified
     - 51.58
     - 73.7
     - 2.83 (VDD), 3.07 (VSS)
     - 4.13 at (127.5, 9.585)
     - 4.40 at (160.5, 35.835)
   * - ``mdp_1200``
     - specified, scaled
     - 56.45
     - 80.6
     - 3.10 (VDD), 3.36 (VSS)
     - 4.77 at (157.5, 9.585)
     - 4.66 at (160.5, 35.835)
   * - ``mdp``
     - the SRAM views' own (estimate)
     - 95.51
     - 136.4
     - 5.25 (VDD), 5.68 (VSS)
     - 10.47 at (127.5, 9.585)
     - 8.69 at (160.5, 35.835)
   * - ``mdp_1200``
     - the SRAM views' own (estimate)
     - 105.69
     - 151.0
     - 5.81 (VDD), 6.29 (VSS)
     - 11.76 at (157.5, 9.585)
     - 9.63 at (70.5, 5.835)

The largest points stand over or beside the south band of regfiles.
At the specified load the smallest points carry 1.41 mA (VDD) and 2.08 mA
(VSS) in ``mdp``, and 1.47 and 2.24 mA in ``mdp_1200``.

IR budget
---------

The specification gives the block 3% of the supply per rail (21 mV of
0.7 V). ``mdp_1200`` is held to a goal of 2.5% (17.5 mV) in its own check
and in its sign-off configuration. In a hierarchy the drops of the levels
add, so the chip's own drop from its bumps to the feed points comes on top
of the block's. The block's figures assume an ideal voltage source at every
lattice point on M7, each a square as wide as the strap it lands on
(0.544 um), and no bump size or package. The chip must therefore hold its
own drop to the feed points within its own budget, at the currents given
above.

Two checks solve both rails of the final layout on the workload's activity
at the typical corner. The own check (``make check-ir`` and ``make
grade-check-ir``, brought up to date by the figure targets) runs at two
SRAM loads. The specified load is 1.8 mW for each regfile and 2.2 mW for
each RAM (26.8 mW for the 14 SRAMs) in ``mdp``, and the same scaled with
frequency in ``mdp_1200``, 2.02 and 2.47 mW (30.1 mW). The other is the
SRAM views' own power on the workload: 5.87 mW for each regfile and
3.00 mW for each RAM in ``mdp`` (70.7 mW), 6.59 and 3.36 mW in ``mdp_1200``
(79.3 mW). The sign-off command's ir check loads each SRAM with its view's
own power. It can only add to a view's power, so it cannot run at the
specified load. Every figure at the views' load rests on the typical-only
SRAM views and is an estimate.

.. list-table:: Static IR drop of the block
   :header-rows: 1

   * - SRAM load and check
     - ``mdp`` VDD
     - ``mdp`` VSS
     - ``mdp_1200`` VDD
     - ``mdp_1200`` VSS
   * - specified, own check
     - 12.43 mV, 1.78%
     - 12.55 mV, 1.79%
     - 12.19 mV, 1.74%
     - 15.02 mV, 2.15%
   * - the SRAM views' own (estimate), own check
     - 17.37 mV, 2.48%
     - 16.66 mV, 2.38%
     - 17.00 mV, 2.43%
     - 17.27 mV, 2.47%
   * - the SRAM views' own (estimate), sign-off command
     - 16.8 mV, 2.401% (signoff-14)
     - 15.7 mV, 2.249% (signoff-14)
     - 16.3 mV, 2.327% (signoff-14)
     - 14.8 mV, 2.121% (signoff-14)

Every figure is within the 3% limit, and those of ``mdp_1200`` within its
2.5% goal. The worst points of the own check at the views' load are the
clock buffer ``clkbuf_7_1__f_clk_core`` at (170.0, 11.6) um (VDD) and the
centre of ``u_ssit.bank[5]`` at (111.5, 18.7) um (VSS) in ``mdp``, and
``clkbuf_5_12_0_clk_core`` at (182.4, 19.2) um (VDD) and
``clkbuf_leaf_67_clk_core`` at (94.0, 109.1) um (VSS) in ``mdp_1200``.
The command finds the same two points in ``mdp``, and in ``mdp_1200`` the
centre of ``u_ssit.bank[4]`` at (85.1, 19.1) um for VDD and the same
``clkbuf_leaf_67_clk_core`` for VSS (signoff-14). At the
specified load the worst points lie in the west leg, at
``clkbuf_6_6__f_clk_core`` (104.8, 105.0) um on both rails in ``mdp``, and
at a flop of ``u_lq.age_group[2]`` (104.1, 119.1) um (VDD) and
``clkbuf_leaf_67_clk_core`` (VSS) in ``mdp_1200``.

At the views' load the own check reads 0.08 to 0.35 points above the
command. On the command's figures ``mdp`` leaves the chip 0.60 points (VDD)
and 0.75 points (VSS) of the 3%, about 4.2 and 5.3 mV, for its own drop to
the feed points, and ``mdp_1200`` leaves 0.67 and 0.88 points, about 4.7 and
6.2 mV, at the currents given under "Supply".

Power on the workload
---------------------

The power below comes from the same IR check run: the workload on the final
netlist at each grade's ``clk_core`` period, the typical corner and 0.7 V.
Logic activity comes from the simulation dump over the measured window
(291.7 to 2,655.5 ns at 1.067 GHz, 259.4 to 2,361.1 ns at 1.2 GHz), and
the SRAM figures come from their typical-only views, so they are
estimates. The specification's SRAM load, 26.8 mW at 1.067 GHz and
30.1 mW scaled to 1.2 GHz, is far lower than the views' and gives totals of
51.58 mW (``mdp``) and 56.45 mW (``mdp_1200``).

.. list-table:: Power on the workload at TT, own check (mW)
   :header-rows: 1

   * - group
     - ``mdp`` internal
     - switching
     - leakage
     - total
     - ``mdp_1200`` internal
     - switching
     - leakage
     - total
   * - sequential
     - 4.28
     - 0.57
     - 0.03
     - 4.88
     - 4.80
     - 0.64
     - 0.03
     - 5.47
   * - combinational
     - 3.87
     - 11.99
     - 0.13
     - 15.99
     - 4.11
     - 12.23
     - 0.13
     - 16.47
   * - clock
     - 1.52
     - 2.39
     - 0.01
     - 3.91
     - 1.81
     - 2.61
     - 0.00
     - 4.43
   * - logic
     - 9.66
     - 14.95
     - 0.17
     - 24.78
     - 10.72
     - 15.48
     - 0.16
     - 26.36
   * - SRAMs (estimate)
     - 68.92
     - 0.00
     - 1.80
     - 70.73
     - 77.52
     - 0.00
     - 1.80
     - 79.32
   * - total
     - 78.59
     - 14.95
     - 1.97
     - 95.51
     - 88.24
     - 15.49
     - 1.96
     - 105.69

The sign-off command's power check runs the same workload and reads
95.20 mW for ``mdp`` (signoff-14), 70.66 mW of it in the SRAMs (estimate)
and 24.54 mW of logic, and 105.40 mW for ``mdp_1200`` (signoff-14), 79.25 mW
of it in the SRAMs (estimate) and 26.15 mW of logic. The
command takes its activity from its own simulation of the whole workload
without cell delays, and its totals are about 0.3% below the own check's.

Scan
----

The block has 17 scan chains with 9,550 scan flops in both grades. Chains 0
to 15 shift on ``clk_core`` and chain 16 on ``clk_uncore``. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` and ``test_mode``
are held high during shift. The scan ports are on the west edge. Shift runs
at 100 MHz, with both clocks at 10 ns and 3 ns of the period for the logic
outside the block on each scan port (Timing constraints of mdp). The tester
drives both clocks from one 100 MHz source, but the two trees are not
balanced against each other, so capture must pulse one domain at a time.

The kit's scan flops have only a QN output, and the chain files state that
every flop passes its SI inverted to QN. The figure targets walk each chain
in the final netlist from its ``scan_in`` through every flop to its
``scan_out``. In both grades every flop is a QN-only cell, and the buffers
between the flops hold an even number of inverters on every chain. A chain
with an odd number of flops therefore delivers its data inverted at
``scan_out``, and the pattern generator must take that into account. The
chain lengths and polarities are the same in both grades.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 8, 12
     - ``clk_core``
     - 584
     - true
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``clk_core``
     - 583
     - inverted
   * - 16
     - ``clk_uncore``
     - 218
     - true

Views
-----

``make views`` writes the hand-off views of ``mdp`` from its final layout,
and ``make grade-views`` those of ``mdp_1200``. The small text views are
kept in ``views/`` and ``views/1200/``:

* The abstract (``mdp.lef``) has the die's bounding box as its size and the
  L as its outline. Signal pins are the layout's own, and VDD and VSS are the
  M7 straps under the feed points. ``views/1200/mdp.lef`` is
  ``views/mdp.lef`` byte for byte.
* Timing models at SS, FF and TT (``mdp_ss.lib``, ``mdp_ff.lib``,
  ``mdp_tt.lib``) are each written in mission mode in a session of their own.
* Stand-alone constraints are given for the three modes (``mdp_func.sdc``,
  ``mdp_shift.sdc``, ``mdp_capture.sdc``).
* The merged GDS that sign-off judged, the logic and physical netlists and
  one copy of the parasitics per corner stay in ``build/views/`` and
  ``build/g1200/views/``.

Both grades name the LEF macro, the Liberty cell and the module ``mdp``, so
a chip takes one grade and reads that grade's folder, for example in
OpenROAD::

    read_lef $tech_lef
    read_lef views/1200/mdp.lef
    read_liberty views/1200/mdp_ss.lib

where ``$tech_lef`` is the chip's technology LEF with the ``OVERLAP``
layer (see "Abstract" below). The timing models and stand-alone constraints
of one grade must not be mixed with the other's. The stand-alone
constraints time the block alone, with its own netlist and parasitics from
``build/views/`` or ``build/g1200/views/``, and their port budgets count
from a register clock pin of that layout.

The SRAM views exist at the typical corner only and serve every corner. Every
arc through an SRAM in the timing models, the SRAMs' share of the leakage,
the SRAM power, the IR drop and feed currents at the views' own load, and
the SRAM clock-pin arrivals above are therefore estimates. The SRAMs are
empty cells in the GDS, so the chip must merge the real macro layouts before
its own DRC and LVS. The committed views are byte for byte those that
``make views`` and ``make grade-views`` write from the layouts above, and
sign-off's ``rebuilt`` check compares them with a fresh build.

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


The 1.2 GHz grade
-----------------

``mdp_1200`` takes the same place in the chip as ``mdp``: the same outline,
L and notch, pins in the same places and on the same layers, the same feed
lattice and M7 straps, and the same abstract. Its layout is built in
``build/g1200`` by ``make grade-final``, with the shared constraints at
``MDP_GRADE=1200`` and the grade's own layout settings
(``flow/settings_1200.tcl``), and ``signoff/mdp_1200.toml`` is its sign-off
configuration. A chip that takes this grade uses ``views/1200/``:

* ``mdp.lef`` is ``views/mdp.lef`` byte for byte: size, L outline, signal
  pins, supply pins and obstructions.
* ``mdp_ss.lib``, ``mdp_ff.lib`` and ``mdp_tt.lib`` are the grade's timing
  models, and ``mdp_func.sdc``, ``mdp_shift.sdc`` and ``mdp_capture.sdc``
  its stand-alone constraints.

The constraints (``constraints/mdp_grade.sdc``) differ from those of
``mdp`` in the core period, the core port budgets and the bound on crossings
and resets. The uncore link and the test modes keep theirs.

.. list-table:: Constraints of the two grades (ps)
   :header-rows: 1

   * - item
     - ``mdp``
     - ``mdp_1200``
   * - ``clk_core`` period
     - 937.2
     - 833.3
   * - ``iss_`` inputs, ``lda_``, ``cmt_``, ``iss_ready``,
       ``iss_ld_ready``, ``prd_``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 375
     - 333
   * - ``sta_``
     - 470
     - 418
   * - ``rbk_``
     - 515
     - 458
   * - ``unc_`` inputs and outputs on ``clk_uncore`` (1876 ps)
     - 845
     - 845
   * - bound on crossings and resets
     - 937
     - 833

For the chip, the grade differs from ``mdp`` in its clock arrivals, IR
drop, power and feed currents, which the sections above give side by side.
The mean arrival at its port registers of ``clk_core`` is 17.7 ps earlier
at SS and 4.5 ps earlier at FF than in ``mdp``.

Status and clear
----------------

Release 1.5 accepts the status and clear packet of the uncore link (opcode
0x08) and ignores it, as releases 1.1 to 1.3 do, so it sends no status word
for it (Interface of mdp, "Uncore link"). The status-and-clear copy of the
RTL (release 1.4) is not laid out on the release 1.5 layouts. Software that
waits for the word of 0x08 must therefore know which release it talks to.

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
