# Timing-driven placement of mdp

set previous_stage 3_pdn
set read_constraints 1
source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Global placement leaves a few cells in the notch and over the macros, and
# legalizing moves them up to 50 um, so their paths are repaired once more on
# legal positions.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
