# Global and detailed routing of mdp, and filler cells

set previous_stage 6_cts
set read_constraints 1
set both_corners 1
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set out $flow_dir/7_route
file mkdir $out

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layers [list $min_clock_layer $max_clock_layer]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Clock nets keep to their layers in both routers.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set_net_routing -layers $min_clock_layer-$max_clock_layer [get_nets $clock_nets]

# Global route
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair on routed estimates
# Repair moves and adds cells, whose new routes change the estimates, so a
# second round repairs on the routes of the first.
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  puts "after repair round $round: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Antennas
set antenna_count [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations after global route: $antenna_count"

# Detailed route
# The router stops on its own when the count of violations falls too
# slowly; a further call goes on from the routes it left, so it is called
# again while that still gains.
proc violations {report} {
  set count 0
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $input
  return $count
}
set left -1
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit 3600
  set count [violations $out/drc.rpt]
  puts "detailed route call $call: $count violations"
  if {$count == 0 || ($left >= 0 && $count > 0.8 * $left)} {
    break
  }
  set left $count
}
set antenna_count [check_antennas -report_file $out/antenna_routed.rpt]
puts "antenna violations after detailed route: $antenna_count"

# Fill every gap of the rows; the taps stay.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage
