Placed timing on the current floorplan
======================================

This run took the RTL at 66,733 cells and 9,470 registers through
``make report`` on the floorplan of the previous record: five macro units
along the south edge, two along the north edge of the west leg, M5 macro
straps at 4 um, and two rounds of timing repair. The core width came out at
254.88 um, with a starting utilization of 0.5805 and 0.6099 after placement.
The whole flow took 53 s, of which placement took 26 s.

Timing
------

Timing is at the slow corner with ideal clocks, the scan flops and clock
gates in place, and the uncertainty and derates of the mission-mode
constraints. Every register path meets. The two paths that fail are the
port-to-port paths of the previous records, which the constraints leave
92 ps::

    -26.0 rst_uncore_n (input port) -> unc_hint_valid
    -16.2 rst_uncore_n (input port) -> unc_cfg_ready
     17.9 u_predict.p2_st_ssid[14] -> u_lfst.group[6].tag_q[29]
     23.6 u_lq.entry[69].u_entry.tag_q[4] -> u_lq.removed_q[6]
     28.4 u_lq.cmt_commit_seq_q[7] -> u_lq.removed_q[4]

The register paths closest to the limit are the same three in every run of
this round, in changing order, with slacks between -15.7 and +46 ps
depending on the RTL of the day and the placement:

- The store update of the last-store table (P3), from the store's set ID
  through the set decode and the age compare into each group's tag register.
- The removed-load count of the load queue, which encodes the end of the
  committed run, subtracts it from the head and adds the flushed count in
  one cycle.
- The violation select (V2), which compares every queue position with the
  head, runs two 80-entry priority encoders and reads the selected entry's
  tag through an 80-to-1 multiplexer in one cycle.

None of them needs a new pipeline stage at placement. They will lose the
clock skew and the latency spread of the tree, so the select's head mask
can be registered from the next head value, and the removed count can be
taken as a population count of the freed and flushed entries rather than
through the encoder.

================================  =============
Figure                            This run
================================  =============
WNS (ps)                          -26.0
TNS (ps)                          -42.2
failing endpoints                 2
worst register path (ps)          +17.9
placed cells                      76,337
scan flops                        9,444
SLVT share of cells               10.4%
global route overflow (tracks)    10,460
tightest routing area             124% at (124.3, 9.1) um
peak density in a 10 um bin       0.85
================================  =============

The tightest routing area is the east side of the fourth store-set channel,
where the read data of two regfiles meet.

Not checked
-----------

Clocks are ideal, so hold (-7.4 ps here) and the latency of the macro
clock pins are not judged. The global route is an estimate and was not
followed by detailed routing. Static IR drop and the share of M6 and M7
tracks were not measured by a tool in this run.
