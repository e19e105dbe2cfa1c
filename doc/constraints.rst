Timing constraints of mdp
=========================

``mdp`` runs on two asynchronous clocks. ``clk_core`` (937.2 ps, 1.067 GHz)
clocks everything except the link side of the uncore FIFOs, which runs on
``clk_uncore`` (1876 ps). The constraints are in ``constraints/``, one file
for each mode, and all three share ``mdp_common.sdc`` and
``mdp_crossings.sdc``. Times are in ps and loads in fF, as in the ASAP7
Liberty files.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - clocks
     - held by case analysis
   * - func
     - ``mdp_func.sdc``
     - ``clk_core`` 937.2 ps, ``clk_uncore`` 1876 ps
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
     - budget (func)
     - left inside
   * - ``iss_`` inputs, ``lda_``, ``cmt_``
     - ``clk_core``
     - 375 in
     - 509 to the first flop
   * - ``sta_``
     - ``clk_core``
     - 470 in
     - 414 to the first flop
   * - ``iss_ready``, ``iss_ld_ready``, ``prd_``
     - ``clk_core``
     - 375 out
     - 457 after the clock
   * - ``rbk_``
     - ``clk_core``
     - 515 out
     - 317 after the clock
   * - ``unc_`` inputs
     - ``clk_uncore``
     - 845 in
     - 978 to the first flop
   * - ``unc_`` outputs
     - ``clk_uncore``
     - 845 out
     - 926 after the clock
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 375 in and out
     - 509 and 457
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_uncore``
     - 375 in and out
     - 1448 and 1396

The inside figures are the period less the budget, the setup uncertainty and
either a scan flop's setup time (25 ps) or its clock-to-output delay (77 ps
with the late derate), taken from the kit's slow-corner tables at 20 ps of
clock slew and 3 fF of load. For example a store address has
937.2 - 470 - 28 - 25 = 414 ps from the south pins to the V0 flops. In shift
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
wire, with the 5% late derate already applied to that logic:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 937.2
   * - setup uncertainty
     - -28
   * - clock to output of SDFHx1, late derate
     - -77
   * - setup of SDFHx1
     - -25
   * - 5% early and late on about 150 ps of clock tree that the two flops do not share
     - -15
   * - skew between the two flops
     - -30
   * - left for logic and wire
     - 762

The skew and the unshared tree are allowances, not measurements, until the
clock tree is built. A stage that ends at an SRAM input loses the macro's
setup (50 ps, 55 ps derated) in place of the flop's and keeps about 730 ps. The
P2 stage starts at the regfile's clock and loses its 218 ps read, 240 ps
derated, in place of a flop's clock to output, which leaves about 600 ps for
the bank and byte multiplexers and the wires out of the macro channel. The
macro figures rest on the typical-only views and are estimates.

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
   * - ``set_max_delay 937 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_core_n`` and ``rst_uncore_n``
     - ``mdp_common.sdc``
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

The bound of 937 ps is the specification's longest maximum delay, one core
period. It keeps the skew between the bits of a Gray pointer below one period
of either clock, so a synchronizer never samples two changing bits at once.
The synchronizer exceptions are sorted by the clock that samples the first
stage, so that only the foreign path is excepted and a first stage keeps any
path of its own domain.

The test modes keep the same crossing bounds. The tester drives both clocks
from one 100 MHz source, but the clock trees of the two domains are not
balanced against each other, so the patterns must capture one domain at a
time. Hold across the domains is not checked in any mode.

The reset bound includes the output budget where a reset reaches a ready or
valid output through the gates that force it low. That leaves
937 - 375 = 562 ps from ``rst_core_n`` to ``iss_ready`` and ``iss_ld_ready``,
but only 937 - 845 = 92 ps from ``rst_uncore_n`` to ``unc_hint_valid`` and
``unc_cfg_ready``. The reset pin and these two outputs should therefore sit
together on the north edge.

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
