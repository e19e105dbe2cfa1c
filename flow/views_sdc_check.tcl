# Worst slacks of mdp under one SDC at the slow corner, for the comparison of
# the stand-alone SDC with the committed constraints

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FLOW_DIR)/final.spef

# The helper of the committed constraints picks its reference pins from the
# arrivals of the built tree, so the parasitics are read first.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

set figures [open $::env(VIEW_FIGURES) w]
foreach side {max min} name {setup hold} {
  puts $figures "$name [format %.2f [sta::worst_slack -$side]]"
  foreach clock [all_clocks] {
    puts $figures "$name.to.[get_name $clock] [worst $side -to $clock]"
  }
  puts $figures "$name.from.inputs [worst $side -from [all_inputs]]"
  puts $figures "$name.to.outputs [worst $side -to [all_outputs]]"
}
close $figures
