# Timing model of the final mdp at one corner, in a session of its own

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)/raw

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FLOW_DIR)/final.spef

# Mission-mode constraints, less the boundary driver, which would be counted
# into every arc of the model
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name mdp_$corner -cell_name mdp $out/mdp_$corner.lib

# Leakage of the whole block, in W, for the model's cell
with_output_to_variable report {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  error "views: no Total line in report_power"
}
set figures [open $out/mdp_$corner.power w]
puts $figures "leakage_w $leakage"
close $figures
