# Supply metal on the routed mdp
# A grade whose settings ask for it (routed_supply_metal) gets release 1.2's
# added supply metal here, after the last ECO, and the signal wires that the
# metal blocks are routed again round it. No cell is added, removed, resized
# or moved, fill included.

set previous_stage 8_eco3
set read_constraints 1
set both_corners 1
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $flow_dir/8_metal
file mkdir $out

if {[info exists routed_supply_metal] && $routed_supply_metal} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer

  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Straps with exact-width stacks and arrays, as the grid script draws them
  set exact_width_vias 1
  source flow/supply_metal.tcl
  source flow/eco_ir_metal.tcl
  write_supply_report $out/metal.rpt
  puts "supply metal: [llength $added] straps"

  # Blocked wires routed again, while a call gains
  set left -1
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -droute_time_limit 2400
    set count 0
    set input [open $out/drc.rpt]
    while {[gets $input line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $input
    puts "metal detailed route call $call: $count violations"
    if {$count == 0 || ($left >= 0 && $count > 0.8 * $left)} {
      break
    }
    set left $count
  }

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  if {$changed > 0 || [dict size $start_cells] != [llength [$block getInsts]]} {
    error "the supply metal stage changed $changed cells"
  }
} else {
  puts "supply metal: none after routing"
}

save_stage
