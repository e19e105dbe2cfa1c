# Parasitics of a routed mdp layout, from the kit's extraction rules

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/$::env(EXTRACT_STAGE).def

# The via resistances of the kit's RC set are part of the extraction: the
# technology LEF has none, and the rules give the wires alone. A Liberty
# file is read only to set the units.
read_liberty [lindex $::env(SLOW_LIBS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit has one rule set; it serves the slow, fast and typical corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/$::env(EXTRACT_STAGE).spef
