# Checks and timing of the routed mdp, read by scripts/check_flow_reports.py

set previous_stage final
set read_constraints 1
set both_corners 1
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out $flow_dir/route_report
file mkdir $out
set figures [open $out/checks.rpt w]

# Constraints
# The timing checks run in mission mode with scan_en held low, as in the
# constraints.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $out/check_setup.rpt
set unconstrained 0
set unclocked 0
set input [open $out/check_setup.rpt]
set section ""
while {[gets $input line] >= 0} {
  if {[regexp -nocase {unconstrained endpoint} $line]} {
    set section unconstrained
  } elseif {[regexp -nocase {no clock|unclocked} $line]} {
    set section unclocked
  } elseif {[regexp -nocase {^warning} $line]} {
    set section ""
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $section ne ""} {
    # Input bits that the design never reads have no load, and are listed
    # though no path ends there.
    set port [$block findBTerm $name]
    if {$section eq "unconstrained" && $port ne "NULL" && [$port getIoType] eq "INPUT"} {
      continue
    }
    incr $section
  }
}
close $input
puts $figures "unconstrained_endpoints $unconstrained"
puts $figures "unclocked_pins $unclocked"

# Macros: placed, fixed, inside the core and clear of each other
set core [$block getCoreArea]
set illegal {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend illegal "[$inst getName] over $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $figures "illegal_macros [llength $illegal]"
foreach entry $illegal {
  puts "illegal macro: $entry"
}

# Supplies: every supply pin on its net, and each grid connected
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
    puts "supply grid $net: $message"
    incr open_supply
  }
}
puts $figures "unconnected_supply $open_supply"

# Routing: every net with two or more pins has wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "unrouted net: [$net getName]"
    }
  }
}
puts $figures "unrouted_nets $unrouted"

# Router violations left by the last detailed route
set markers 0
foreach report [list $flow_dir/7_route/drc.rpt $flow_dir/8_eco_drc.rpt $flow_dir/8_eco2_drc.rpt $flow_dir/8_eco3_drc.rpt $flow_dir/8_metal/drc.rpt] {
  if {![file exists $report] || ($report ne "$flow_dir/7_route/drc.rpt" && [file mtime $report] < [file mtime $flow_dir/7_route.odb])} {
    continue
  }
  set markers 0
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $input
}
puts $figures "router_violations $markers"

# Timing on the extracted parasitics of the final layout
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap} -digits 1 > $out/hold.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 200 -format end -digits 1 > $out/hold_ends.rpt
report_clock_skew -digits 1 > $out/skew.rpt
puts $figures "slew_violations [sta::max_slew_violation_count]"
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $figures
