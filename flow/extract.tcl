# Parasitics of a routed mdp database, from the kit's extraction rules

set previous_stage $::env(EXTRACT_STAGE)
source flow/open.tcl

# The kit has one rule set; it serves the slow, fast and typical corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/$previous_stage.spef
