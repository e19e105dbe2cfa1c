Load queue of 72 entries: the first clean route
===============================================

With ``LQ_DEPTH`` set to 72 the netlist shrank from 66,800 to 62,580 cells,
the core from 254.88 to 250.56 um wide, and the load-queue CAM that fills the
crowded column of the lower leg by a tenth. The scripts were those of
route-06, with the regfile pin edges on their M5 track offsets, the core M5
straps clear of the pin edges, and a fifth of the slew limit kept in hand by
repair. The flow ran from synthesis to the route report in 20 minutes on 8
threads.

================================  ==========  ==========
Figure                            route-06    route-07
================================  ==========  ==========
synthesized cells                 66,800      62,580
core width (um)                   254.88      250.56
starting utilization              0.5799      0.5777
global route overflow (tracks)    not kept    9,083
die above what routing can fill   11%         8%
router calls, violations left     3 / 2,504   3 / 0
setup after repair, estimate      -104.1      -1.0
final cell area (um2)             not kept    9,209
final utilization                 not kept    0.630
SLVT share of logic cells         not kept    14.3%
================================  ==========  ==========

The router went from 650 violations after its first call to 33 and then to
none. Sign-off (``--only slack,electrical,placement,macros,grid,antenna,
routing,clocks``, ``build/signoff/phys-final``) then found the layout clean
of router markers, opens and shorts, and passed placement, macros, grid and
antenna. In mission mode setup passes with 65 ps to spare::

    OPEN  electrical   16 of 19 items passed
          fail slew/func/SS: 4 pins over; worst remap26728/B 0.3775 ns (at most 0.32)
          fail hold/func/FF: -0.002168 ns (at least 0), u_issue.p0_st_pc[43]$_DFF_P_/QN to u_ssit.bank[0].u_ram.u_macro/raddr_in[5]; 2 of 19234 endpoints miss
          fail setup/shift/SS: -2.7232 ns (at least 0), rst_core_n to u_uncore.u_uncore_link.u_peer_rst_sync.sync_stage1$_DFF_P_/D; 2 of 19256 endpoints miss
          fail removal/shift/SS: -0.026963 ns (at least 0), rst_uncore_n to u_uncore_reset_sync.reset_stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

The hold miss sits on an SRAM address pin, whose view is typical only, so the
figure is an estimate. The shift and capture misses start at the reset pins,
which the test-mode constraints now time as tester inputs: one reaches the
first stage of a synchronizer on the other clock, and the other is the
removal check at the reset synchronizer of its own domain with a minimum
input delay of 0.

The ECO stage then ran on the sign-off parasitics of this layout. It read
the same figures (setup +65.4 ps, hold -2.1 ps, four slew violations),
resized nine cells, added seven buffers and 182 hold buffers, took up the
wires of 52 nets and routed them again.

SRAM clock buffers (route-08)
-----------------------------

The clock check of that sign-off run failed on clock-pin slew at the typical
corner (196.6 ps against 60, on 144 of 8,902 pins) and on port skew (90 ps
against 46.9, on 6 of 718 port registers, ``u_lq.lda_valid_q[0]`` the worst).
Both sat on leaf nets that also carried SRAM clock pins, about 25 fF each:
``clknet_leaf_74_clk_core`` drove four of them beside 14 registers, among them
the load-address port registers. The clock stage now puts a buffer of its
own in front of each SRAM's clock pins once they are hung on the tree.
Route-08, with that change and the constraints of the same day, routed in
3.5 minutes to no violation after two calls of the router, with setup +4.1 ps
and hold +10.2 ps on the global-route estimates. Its sign-off run was stopped
after the placement check so as not to run beside a whole sign-off run, so the
clock figures of route-08 are not measured yet.
