First whole sign-off run
========================

The first whole ``signoff run signoff/mdp.toml`` judged layout route-08
(LQ_DEPTH 72, the flow of commit f239eeb with the crossing bounds of commit
ee8f5c0), from copies of its netlist, DEF and GDS. It took about 45 minutes
and ended in SIGNOFF FAIL. Most of the failing items were pending rows under
which nothing failed any more. The real misses were these::

    structure  drivers: 17 nets with drivers that can fight: scan_out[0] ...
    structure  constant_output: 14 constant outputs: unc_hint_data[48] ...
    structure  unread_input: 66 unread inputs: iss_st_pc[0], iss_st_pc[1] ...
    slack      hold/shift/SS: -0.066337 ns, rst_uncore_n to
               u_uncore.u_core_link.u_peer_rst_sync.sync_stage1/D
    slack      removal/shift/SS: -0.027367 ns, rst_uncore_n to
               u_uncore_reset_sync.reset_stage2/RESETN
    drc        rule/M6.W.2: 20 of 'Max. vertical width of M6 : 640nm'
    drc        rule/M7.W.2: 43 of 'Max. horizontal width of M7 : 640nm'
    ir         drop/VDD: 4.3151 % (at most 3), 30.2 mV at input13778 (182.79, 1.35)
    ir         drop/VSS: 5.6277 % (at most 3), 39.4 mV at u_ssit.bank[0] (7.366, 18.72)

Everything else passed: the bench, coverage and mutants, the gate-level
runs, equivalence with the synthesized netlist and with the RTL, crossings,
placement, macros, grid, routing (no marker, open or short), LVS, clocks,
electrical, sdc, constrained, exceptions, corners and parasitics, and
mission-mode timing at every corner.

Causes and fixes
----------------

- Scan outputs. The RTL ties ``scan_out`` low, and synthesis drove each
  output through a buffer from a tie cell. The stitcher moved the port onto
  the chain's last flop but walked only forward from the ties, so the buffer
  stayed on a floating net that kept the port's name, and the netlist written
  from the layout had two drivers on each ``scan_out``. The stitcher now
  walks back from each output to its tie and removes both.
- Constant outputs and unread inputs. These follow from the interface: bits
  61:48 of a hint or status word are zero, store PCs are hashed from bit 2,
  addresses are compared from bit 3, and no configuration packet reads a bit
  above 9. They are listed under ``[[allow]]`` with those reasons.
- Test-mode reset paths. In the scan modes ``rst_uncore_n`` is a tester input
  with a minimum input delay of 0, and its pin stands beside the uncore reset
  synchronizer and the link's peer-reset synchronizer, so hold and removal
  fail there. The placement stage now puts four delay cells after the pin's
  input buffer; in mission mode the pin has over 900 ps of recovery slack.
- Strap width. The 1.0 um M6 and M7 straps break the deck's maximum width of
  640 nm, which no stock block does. They are now 0.6 um every 6 um per rail,
  the same metal per rail, and still lie under the 30 um feed lattice.
- IR drop, still open. The drop sits in the south band of macros (below
  y = 35 um): above it no VDD node is more than 11 mV down. The power behind
  it is 118.9 mW, of which 97.5 mW are the 14 SRAMs: sign-off adds the
  specification's 1.8 and 2.2 mW per macro to the power that the macros'
  Liberty views already give (5.87 mW for each regfile and 3.0 mW for each
  single-port RAM), while the specification sets the whole macro at 1.8 and
  2.2 mW. With the logic's 21.5 mW and the specification's 26.8 mW of SRAM,
  the load would be 48 mW. No check of our own has confirmed what the drop is
  at that load.

============================  ==========
figure                        route-08
============================  ==========
setup slack, func, SS         +68.7 ps
setup slack, func, TT / FF    +233 / +279 ps
hold slack, func, SS/TT/FF    +26.9 / +17.0 / +8.9 ps
clock latency / skew          267 / 72 ps
clock-pin slew at TT          31.5 ps
port skew                     20.0 ps
placed cells                  77,400
synthesized cells             62,566
utilization                   47.2%
power (TT, workload)          118.9 mW
IR drop VDD / VSS             4.3% / 5.6%
router violations             0
DRC markers beyond stock      63
============================  ==========
