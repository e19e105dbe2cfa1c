# Supply metal on the routed mdp
# A grade whose settings ask for it (routed_supply_metal) gets release 1.2's
# added supply metal here, after the last ECO, and the signal wires that the
# metal blocks are routed again round it. No cell is added, removed or
# resized; the cells under the new via stacks move aside.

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
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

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

  # Cells under the new via stacks
  # The stacks land on the rails across cells that were placed before the
  # metal (318 cells on the first layout). Those cells move to the nearest
  # free sites, and their nets lose their wires and are routed again.
  remove_fillers
  global_route
  global_route -start_incremental
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "supply metal: $moved cells moved off the via stacks"
  global_route -end_incremental
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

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

  # Every cell is still there, with its master
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  if {$changed > 0} {
    error "the supply metal stage changed $changed cells"
  }
} else {
  puts "supply metal: none after routing"
}

save_stage
