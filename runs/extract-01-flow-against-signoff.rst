Flow extraction against sign-off
================================

Until now the route report timed the routed layout on global-route
estimates, which read 30 to 66 ps below sign-off, and the ECO stage judged
nothing unless a sign-off SPEF had been copied in by hand. The flow now
extracts the routed and the final layout itself with the kit's rule set
(``rcx_patterns.rules``, the one set that sign-off uses for ASAP7), and the
route report, the ECO stage and ``make flow-timing`` read that SPEF. The
rules read without change on the seven-layer stack, so the set-up script
needed no fix.

We compared both extractions with sign-off on the layout of the second
whole run (``signoff-02-whole.rst``), rebuilt by the flow of commit
``7ba6ec8``, whose sign-off slack run (``--only slack``) gave the same
figures as run 02. Each mode and corner was timed in a session of its own
(``flow/timing.tcl``), as sign-off does.

First try: the place-and-route tool's own extraction
----------------------------------------------------

The tool's ``extract_parasitics`` with the kit's rules read the worst setup
path 27.5 ps below sign-off. The same path (``u_lq.cmt_commit_seq_q[1]`` to
``u_lq.removed_q[6]``) showed 7 to 10% more load on every net and 26 ps
more data delay, while the clock arrivals differed by about 12 ps at both
ends and cancelled. Its options (``-max_res``, ``-cc_model``,
``-context_depth``, ``-coupling_threshold``, ``-lef_res``) moved the slack
by at most 1.4 ps. That engine builds its own resistor networks
("pieces of metal") and kept 775,213 couplings where sign-off kept
1,713,014.

Second try: OpenROAD's extraction
---------------------------------

OpenROAD's ``extract_parasitics`` on the final DEF, with the seven-layer
technology LEF, gave the couplings of sign-off but 669,773 resistors
against 932,226 and a setup slack 15 ps above it on the same path. The
technology LEF has no via resistance, so every via was a short. With the
kit's RC set sourced first (``setRC.tcl``, which gives V1 to V6), the
extraction produced exactly sign-off's counts (854,151 segments, 932,226
resistors, 1,713,014 couplings) and the slacks below. ``flow/extract.tcl``
therefore runs in OpenROAD (``tools/README.rst``).

=========  ======  ===========  ===============  ================  ==========
mode       corner  check        sign-off (ps)    flow, OpenROAD    flow, P&R
                                                 extraction (ps)   tool (ps)
=========  ======  ===========  ===============  ================  ==========
func       SS      setup        +59.4            +59.3             +31.9
func       FF      setup        +248.3           +248.6            +237.6
func       SS      hold         +23.1            +24.0             +26.1
func       FF      hold         +4.0             +4.0              +1.7
shift      SS      setup        +672.4           +673.8            +666.7
shift      FF      setup        +788.8           +789.9            +786.5
shift      FF      hold         +4.0             +4.0              +1.7
capture    SS      setup        +672.4           +673.8            +666.7
capture    FF      hold         +4.0             +4.0              +1.7
=========  ======  ===========  ===============  ================  ==========

Worst endpoints, the same in both: func setup at SS ends at
``u_lq.removed_q[6]``; hold at FF at ``u_ssit.bank[0].u_ram.u_macro``
(``raddr_in[5]``), in every mode. In shift and capture the worst setup is
the crossing bound into ``u_uncore_link.u_peer_rst_sync.sync_stage1``
(the flow) and the reset recovery of ``u_uncore_reset_sync`` (sign-off's
first reported path); both lie above 670 ps.

What remains is within 1.4 ps of setup and 0.9 ps of hold. The flow reads
all corners from one SPEF, as the kit has one rule set, and times with the
same constraints; we did not trace the last picoseconds further.

The ``flow-setup`` row of ``signoff/pending`` is gone, since nothing fails
under it. The ECO stage now repairs from committed files in every build, in
two passes: the first on the extraction of the routed layout, the second on
the extraction of the wires that the first routed again. On the layout of
``signoff-03-whole.rst`` the first pass found two slew violations and
repaired them, and the second found nothing to repair.
