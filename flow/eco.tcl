# Last repairs on the routed mdp, timed on its extracted parasitics
# The stage runs three times: on the routed layout, and twice more on the
# layout that the pass before left, with the parasitics of its new wires.

set previous_stage $::env(ECO_FROM)
set read_constraints 1
set both_corners 1
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layers [list $min_clock_layer $max_clock_layer]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Parasitics of the routed layout
# The global-route estimates read 30 to 60 ps worse than the extracted
# wires, so the ECO judges and repairs on the extraction alone.
read_spef -corner slow $flow_dir/$previous_stage.spef
read_spef -corner fast $flow_dir/$previous_stage.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
puts "before $stage: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, slew violations $slews"

set drc_report $flow_dir/${stage}_drc.rpt
file delete $drc_report

# Repair round, where something fails or a grade asks for more slack
# A speed grade may ask for setup slack in hand (eco_setup_target, ps), so
# that the repair also runs, with that margin, where nothing fails yet.
set setup_target 0
if {[info exists eco_setup_target]} {
  set setup_target $eco_setup_target
}
if {$setup < $setup_target || $hold < 0 || $slews > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route
  global_route -start_incremental

  # Sizing and threshold swaps only, so that the change stays small and most
  # wires stand. Cells that exist now are locked while the new and resized
  # ones are legalized.
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin [expr {max(5, $setup_target)}] -sequence {size vt_swap}
  repair_timing -hold -hold_margin 5

  # Hold buffers stand beside their sinks, at the end of the nets that feed
  # them, so slew is repaired once more behind them.
  repair_design -slew_margin 20 -cap_margin 10
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of cells that are new, resized or moved lose their wires and are
  # routed again.
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "ECO: wires of $touched nets taken up"
  global_route -end_incremental
  # As in the routing stage, the router is called again while that gains.
  # A grade may cap each call's iterations (eco_route_end_iter), so that a
  # call that no longer converges hands its markers to the rounds below.
  set route_limit {}
  if {[info exists eco_route_end_iter]} {
    set route_limit [list -droute_end_iter $eco_route_end_iter]
  }
  set left -1
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer {*}$route_limit
    set count 0
    set input [open $drc_report]
    while {[gets $input line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $input
    puts "ECO detailed route call $call: $count violations"
    if {$count == 0 || ($left >= 0 && $count > 0.8 * $left)} {
      break
    }
    set left $count
  }
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
} else {
  puts "ECO: nothing fails, the routed design stands"
}

# Router markers left by the last detailed route
# A marker that routing alone does not clear sits at a cell's pin. The cells
# that the markers name get a site of padding on each side and are legalized
# again, which moves them off that spot, and every net of theirs, with the
# nets the markers name, is routed again. At most three rounds, while the
# count falls.
proc marker_sources {report} {
  set nets {}
  set insts {}
  set count 0
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $line] {
      set name [string map {\\ ""} $name]
      if {$kind eq "net" && $name ni $nets} {
        lappend nets $name
      } elseif {$kind eq "inst" && $name ni $insts} {
        lappend insts $name
      }
    }
  }
  close $input
  return [list $count $nets $insts]
}

# A previous pass that routed nothing left no report, and then the routing
# stage's markers stand.
set report $drc_report
if {![file exists $report]} {
  set report $flow_dir/${previous_stage}_drc.rpt
}
if {![file exists $report]} {
  set report $flow_dir/7_route/drc.rpt
}
lassign [marker_sources $report] left nets insts
for {set round 1} {$round <= 3 && $left > 0} {incr round} {
  set moved {}
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  remove_fillers
  if {[llength $moved] > 0} {
    set_placement_padding -instances $moved -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $moved -left 0 -right 0
  }
  global_route -start_incremental
  set taken 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  lassign [marker_sources $drc_report] count nets insts
  puts "ECO marker round $round: $left markers, [llength $moved] cells moved, $taken nets routed again, $count markers left"
  if {$count >= $left} {
    break
  }
  set left $count
}

save_stage
