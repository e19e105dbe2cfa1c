# Layout settings of the 1.2 GHz grade, read after flow/settings.tcl

# Useful skew
# On the grade's first layout the commit age compare into removed_q had
# +4.6 ps in and +120 ps out, and the CAM compare into lq_match_q +20.9 in
# and +72 out (runs/grade-01-released-flow.rst). Their clock comes one buffer
# later.
set useful_skew_registers {u_lq.removed_q* u_lq.lq_match_q*}
set useful_skew_buffer BUFx4_ASAP7_75t_L

# Clock tree
# The grade's leaf clusters stay unbounded: its layout of release 1.5 meets
# the clock slew limit with them, and a bound would build another tree.
unset -nocomplain cluster_max_diameter

# Power grid
# Release 1.2's supply metal, drawn by the grid script, with the grade's own
# straps where its drop at 1.2 GHz built up (flow/pdn.tcl), and none after
# routing
set added_supply_metal 1
set routed_supply_metal 0

# Global routing keeps 22% of each layer's tracks back, not 25%. With the
# violation select's age groups the grade's first global route stayed 30
# gcell edges short of tracks in the south band of SRAMs, whose M6 carries
# the added supply straps. The 1.067 GHz layout, without those straps before
# routing, keeps 25%: at 22% its detailed route left 526 markers for the ECO.
set route_layer_adjustment 0.22

# The ECO repairs setup until 15 ps are in hand, against the few ps by which
# the layouts of a grade move when its grid changes.
set eco_setup_target 15

# Each detailed route call of the ECO stops after 10 iterations. On two
# layouts of the grade the call stayed at 4 to 37 violations in the column
# of u_ssit.bank[7]'s pins for 20 minutes; the marker rounds then move the
# cells there instead.
set eco_route_end_iter 10
