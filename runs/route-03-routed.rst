First routed layout and its sign-off timing
===========================================

Route-03 is the first run that went through detailed routing and fill, with
the clock gates beside their registers, the chains ordered by clock branch and
two rounds of repair on global routes. Global routing still reported 17,736
tracks over the adjusted capacity, all on edges with free tracks. Detailed
routing ran in two calls of the router, 10 minutes with 8 threads, and left
2,806 violations. Fill placed 214,481 filler cells, LVT and SLVT, in every row.

Sign-off timing
---------------

The run was copied to ``build/phys/r03`` and judged by
``signoff run ... --only slack,electrical`` (11.5 minutes with 4 cores). In
mission mode every item passes at all three corners, although the global-route
estimate of the flow had read -7 to -12 ps::

    slack pass setup/func/SS 0.0566 ns (at least 0), u_violation.sta_word_q[57]$_DFF_P_/QN to u_lq.lq_match_q[149]$_DFF_P_/D
    slack pass hold/func/FF 0.008866 ns (at least 0), u_issue.p0_ld_pc[6]$_DFF_P_/QN to u_issue.p0_ld_pc[22]$_DFF_P_/SI
    slack fail output_setup/shift/SS -2.6412 ns (at least 0), rst_core_n to iss_ready; 4 of 134 endpoints miss
    slack fail setup/shift/SS -0.14501 ns (at least 0), rst_core_n to u_lq.lq_match_q[9]$_DFF_P_/D; 60 of 20400 endpoints miss
    electrical fail slew/func/SS 19 pins over; worst load_slew28167/A 0.3671 ns (at most 0.32)

The shift and capture misses start at ``rst_core_n``. With ``test_mode`` high
the reset synchronizers pass the pin into the synchronous resets of the
registers and onto the ready outputs, and the 937 ps bound on every path from
a reset port then meets the test modes' 3 ns output budget, which leaves
-2,063 ps for any path. They are listed as constraint findings, not repaired in
the layout. The slew misses are on long nets that the repair on global routes
left just inside the 320 ps limit, so repair now keeps a fifth of the slew
limit and a tenth of the load limit in hand.

==================================  =================  =================
Figure                              flow (estimate)    sign-off
==================================  =================  =================
setup, func, SS (ps)                -12.2              +56.6
hold, func, FF (ps)                 +10.0              +8.9
setup, shift and capture, SS (ps)   not timed          -2,641
slew over the limit (pins, SS)      0                  19
router violations                   2,806              not run
==================================  =================  =================

The SRAM paths in these figures rest on the typical-only views and are
estimates.

Router violations
-----------------

Three places hold the markers: the pin edges of the first two store-set
units (M4 spacing and end-of-line rules between a via dropped on a regfile
pin and the regfile's own supply stripes, 48 nm inside its edge), the M6
tracks over the load-queue RAM, and the inner corner of the L. Route-04 kept
the core M5 straps 5 um clear of every macro pin edge, so that no stack of
supply vias stands in the way of the pins' M4 escape. That cut the violations
after the first call from 3,245 to 2,731 and after the last from 2,806 to
2,072, but left the store-set pin edges as they were. Keeping vias out of the
M4 pins in a further call of the router gave 2,035, so that was dropped. The
cause at the store-set pins is not found yet: the third unit has the same
geometry and track offsets and routes clean.
