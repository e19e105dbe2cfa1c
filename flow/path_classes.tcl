# Worst setup path of each class of the core clock, at the slow corner in
# mission mode. On a placed layout the wires are estimated from placement; on
# a final layout the flow's extraction is read.

set flow_dir $::env(FLOW_DIR)
set stage $::env(CLASS_STAGE)
set ::clock_tree_built [expr {$stage eq "final"}]

source flow/settings.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
if {$stage eq "final"} {
  read_db $flow_dir/final.odb
  read_spef $flow_dir/final.spef
} else {
  read_db $flow_dir/4_place.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  estimate_parasitics -placement
}
read_sdc constraints/mdp_func.sdc
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

# Classes
set macros [get_cells -filter "ref_name =~ fake*"]
set ssit [get_cells -filter "ref_name == $ssit_master && full_name =~ u_ssit.*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set core_registers [all_registers -clock clk_core -edge_triggered]
set classes [list \
  "commit age compare into u_lq.removed_q" [list -to [get_cells u_lq.removed_q*]] \
  "violation select into u_violation.v2_tag_q" [list -to [get_cells u_violation.v2_tag_q*]] \
  "CAM compare into u_lq.lq_match_q" [list -to [get_cells u_lq.lq_match_q*]] \
  "register to register" [list -from $core_registers -to [all_registers -clock clk_core -data_pins]] \
  "into an SRAM input" [list -to $macro_inputs] \
  "after the store-set read" [list -from $ssit] \
  "inside from sta_*" [list -from [get_ports sta_*]] \
  "inside to rbk_*" [list -to [get_ports rbk_*]] \
]

set out [open $flow_dir/path_classes_$stage.rpt w]
puts $out [format "# worst setup slack by class, %s, core period %.1f ps" $stage [get_property [get_clocks clk_core] period]]
foreach {name selection} $classes {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection] 0]
  if {$path eq ""} {
    error "class '$name' matches no timed path"
  }
  set start [get_full_name [[$path startpoint] pin]]
  puts $out [format "%-45s %8.1f  %s -> %s" $name [expr {[$path slack] * 1e12}] $start [get_full_name [$path pin]]]
}
close $out
