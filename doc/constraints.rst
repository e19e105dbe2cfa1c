Timing constraints of mdp
=========================

``mdp`` runs on two asynchronous clocks. ``clk_core`` clocks everything
except the link side of the uncore FIFOs, which runs on ``clk_uncore``
(1876 ps). The block has two speed grades with the same RTL, outline and
pins: ``clk_core`` at 937.2 ps (1.067 GHz, signed off as ``mdp``) and at
833.3 ps (1.2 GHz, ``mdp_1200``). The constraints are in ``constraints/``, one
file for each mode, and all three share ``mdp_common.sdc`` and
``mdp_crossings.sdc``. ``mdp_grade.sdc`` holds the figures that differ
between the grades: the core period, the core port budgets and the bound on
crossings and resets. A run selects the 1.2 GHz grade by setting
``MDP_GRADE`` to 1200, as a Tcl or environment variable; without it the
constraints are the 1.067 GHz grade's. Times are in ps and loads in fF, as in
the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - clocks
     - held by case analysis
   * - func
     - ``mdp_func.sdc``
     - ``clk_core`` 937.2 or 833.3 ps, ``clk_uncore`` 1876 ps
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - ``mdp_shift.sdc``
     - both 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - capture
     - ``mdp_capture.sdc``
     - both 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 1

Every mode uses 28 ps of setup and 8 ps of hold uncertainty, derates of 5%
early and late on cells and nets, and 10% each way on the delays and checks
of the SRAM macros, whose Liberty views exist at the typical corner only.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF.

Port budgets
------------

A port budget is the time that the logic outside the block takes. It counts
from the mean clock arrival at the block's registers, so the internal clock
latency does not eat into it. Before the clock tree exists the delays are
plain ``-clock`` delays. Once the flow sets ``::clock_tree_built``, the
helper ``at_mean_arrival`` of the sign-off tool adds the register nearest the
mean as ``-reference_pin``. The flow therefore sources ``mdp_func.sdc``
again after clock tree synthesis. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget, 1.067 GHz
     - left inside
     - budget, 1.2 GHz
     - left inside
   * - ``iss_`` inputs, ``lda_``, ``cmt_``
     - ``clk_core``
     - 375 in
     - 509 to the first flop
     - 333 in
     - 447
   * - ``sta_``
     - ``clk_core``
     - 470 in
     - 414 to the first flop
     - 418 in
     - 362
   * - ``iss_ready``, ``iss_ld_ready``, ``prd_``
     - ``clk_core``
     - 375 out
     - 457 after the clock
     - 333 out
     - 395
   * - ``rbk_``
     - ``clk_core``
     - 515 out
     - 317 after the clock
     - 458 out
     - 270
   * - ``unc_`` inputs
     - ``clk_uncore``
     - 845 in
     - 978 to the first flop
     - 845 in
     - 978
   * - ``unc_`` outputs
     - ``clk_uncore``
     - 845 out
     - 926 after the clock
     - 845 out
     - 926
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 375 in and out
     - 509 and 457
     - 333 in and out
     - 447 and 395
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_uncore``
     - 375 in and out
     - 1448 and 1396
     - 375 in and out
     - 1448 and 1396

The 1.2 GHz budgets are the 1.067 GHz grade's scaled with the period
(x 0.8892), and the uncore link keeps its budgets.

The inside figures are the period less the budget, the setup uncertainty and
either a scan flop's setup time (25 ps) or its clock-to-output delay (77 ps
with the late derate), taken from the kit's slow-corner tables at 20 ps of
clock slew and 3 fF of load. For example a store address has
937.2 - 470 - 28 - 25 = 414 ps from the south pins to the V0 flops at
1.067 GHz, and 833.3 - 418 - 28 - 25 = 362 ps at 1.2 GHz. In shift
and capture every port has 3 ns of the 10 ns test clock on the clock of its
own side, which leaves about 7 ns inside.

Scan chains 0 to 15 run on ``clk_core`` and chain 16 on ``clk_uncore``, so
each scan port is timed against the clock of its chain. In mission mode the
chains carry nothing, but the ports still have a clock, so nothing at the
boundary is left unconstrained.

``scan_en`` and ``test_mode`` are held by case analysis in every mode, so
the switch of ``scan_en`` between shift and capture is not timed by these
constraints. At 100 MHz it has almost a whole test period to settle.

Logic per stage
---------------

The pipelines of the plan give each stage one ``clk_core`` period. At the
slow corner a register-to-register stage keeps about 760 ps for logic and
wire at 1.067 GHz, and about 658 ps at 1.2 GHz, with the 5% late derate
already applied to that logic:

.. list-table::
   :header-rows: 1

   * - item
     - 1.067 GHz
     - 1.2 GHz
   * - period
     - 937.2
     - 833.3
   * - setup uncertainty
     - -28
     - -28
   * - clock to output of SDFHx1, late derate
     - -77
     - -77
   * - setup of SDFHx1
     - -25
     - -25
   * - 5% early and late on about 150 ps of clock tree that the two flops do not share
     - -15
     - -15
   * - skew between the two flops
     - -30
     - -30
   * - left for logic and wire
     - 762
     - 658

The skew and the unshared tree are allowances, not measurements, until the
clock tree is built. A stage that ends at an SRAM input loses the macro's
setup (50 ps, 55 ps derated) in place of the flop's and keeps about 730 ps. The
P2 stage starts at the regfile's clock and loses its 218 ps read, 240 ps
derated, in place of a flop's clock to output, which leaves about 600 ps for
the bank and byte multiplexers and the wires out of the macro channel. The
macro figures rest on the typical-only views and are estimates.

At 1.2 GHz every class of path loses the 103.9 ps by which the period
shrinks, and the port classes lose the same less the scaled budgets. A class
of the 1.067 GHz layout closes at 1.2 GHz unchanged only if its released
slack is at least 103.9 ps. The budgets of the classes that the released
layout showed closest to their limits:

.. list-table::
   :header-rows: 1

   * - class
     - budget at 1.2 GHz
     - worst slack at 1.067 GHz
     - worst slack at 1.2 GHz
   * - register to register, such as the commit age compare into
       ``u_lq.removed_q``, the violation select from ``u_lq.lq_match_q`` to
       ``u_violation.v2_tag_q`` and the CAM compare into ``u_lq.lq_match_q``
     - 658
     - +46.2 (a load-queue regfile write data input); select +122.4
     - +43.7 (``u_violation.v3_ssid_q``); select +127.0
   * - into an SRAM input
     - 628
     - +46.2
     - +53.6
   * - after the store-set read, with its bank and byte multiplexers
     - 495 (482 with the measured SRAM clock)
     - +269.9
     - +256.5
   * - inside from ``sta_*``
     - 362
     - +123.2
     - +116.9
   * - inside to ``rbk_*``
     - 270
     - +143.7
     - +108.9

The slacks are the flow's extraction of the final layouts of release 1.5
(``make path-classes-final`` and ``make grade-path-classes-final``; run
records cts-02 for 1.067 GHz and select-01 for 1.2 GHz). A port class loses less than 103.9 ps between the
grades, because its budget shrinks with the period too: ``sta_*`` 51.9 ps
and ``rbk_*`` 46.9 ps. The grade closes the register classes with synthesis
at its own period, useful skew on the flops of ``u_lq.removed_q`` and
``u_lq.lq_match_q``, whose paths out had far more slack than their paths in,
and an ECO that keeps 15 ps of setup in hand (``flow/settings_1200.tcl``;
run records grade-01 to grade-05 and select-01).

Exceptions
----------

There are no multicycle paths, no false paths inside one clock and no clock
groups.

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - every mode
     - fixes the mode: chains idle or shifting, reset bypass off or on
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_core_n`` and ``rst_uncore_n``
     - ``mdp_func.sdc``
     - the resets are asserted asynchronously, so they get a bound on wire
       and logic rather than a port budget, and no removal check at the pins
   * - the same pair from the other clock to the D pins of every
       ``sync_stage1`` register
     - ``mdp_crossings.sdc``
     - Gray pointers, link flags and the other domain's reset enter two-flop
       synchronizers
   * - the same pair from the FIFO words (``entry*.word_q``) to the reading
       clock
     - ``mdp_crossings.sdc``
     - a word is read only after the synchronized write pointer shows it, so
       it has been still for at least two reader edges

The bound is one core period, 937 ps at 1.067 GHz and 833 ps at 1.2 GHz,
the specification's longest maximum delay. It keeps the skew between the bits of a Gray pointer below one period
of either clock, so a synchronizer never samples two changing bits at once.
The synchronizer exceptions are sorted by the clock that samples the first
stage, so that only the foreign path is excepted and a first stage keeps any
path of its own domain.

The test modes keep the same crossing bounds. The tester drives both clocks
from one 100 MHz source, but the clock trees of the two domains are not
balanced against each other, so the patterns must capture one domain at a
time. Hold across the domains is not checked in any mode.

In mission mode a reset pin reaches its domain only through the reset
synchronizer: the bypass gate that passes the pin on in the test modes is
held shut by ``test_mode`` = 0, and the path ends at the synchronizer's
asynchronous clear. The bound therefore covers the input buffers and wires
up to the two synchronizer flops, and the ready and valid outputs that the
synchronized reset forces low are timed from those flops on their own
clock. ``rst_uncore_n`` still sits on the north edge beside
``unc_hint_valid`` and ``unc_cfg_ready``.

Power and IR drop
-----------------

The specification's static IR limit is 3% per rail with each 1R1W macro at
1.8 mW and each single-port macro at 2.2 mW (estimates), the logic at its
workload power. The sign-off configuration judges the drop at a heavier
load, the SRAM Liberty views' own power on the workload (about 5.9 and
3.0 mW a macro, 70.7 mW for the fourteen), because those views already give
more than the estimates. The grid is judged at both loads
("Floorplan and clocking", "IR budget"). The power analysis uses the func mode
and the typical corner, with the activity of the workload run.

Names that the constraints rely on
----------------------------------

The exceptions find their cells by name in the flat netlist, so these names
must survive synthesis, scan insertion and the layout:

* The first stage of ``mdp_sync`` is ``sync_stage1``.
* The FIFO words of ``mdp_async_fifo`` are ``entry[*].word_q`` in the
  instances ``u_uncore.u_hint_fifo`` and ``u_uncore.u_cfg_fifo``.
* The reset synchronizers are ``u_core_reset_sync`` and
  ``u_uncore_reset_sync``, whose flops are ``reset_stage1`` and
  ``reset_stage2``. The sign-off configuration names them as crossing sources.

A name that matches nothing is reported by the sign-off checks of the SDC, so
a rename fails there rather than silently dropping a bound.
