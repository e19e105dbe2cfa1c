# Timing, utilization and density of the placed design

set previous_stage 4_place
set read_constraints 1
source flow/open.tcl
source $flow_dir/size.tcl

set out $flow_dir/5_report
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Timing at the slow corner, ideal clocks
set timing $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay max -format end -group_path_count 200 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $timing
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set failing 0
foreach endpoint [sta::endpoint_violation_count max] {
  set failing $endpoint
}

# Cells by kind
set counts [dict create]
set cell_area 0.0
set macro_area_placed 0.0
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area_placed [expr {$macro_area_placed + $area}]
    dict incr counts macro
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^SDF} $name]} {
    dict incr counts scan_flop
  } elseif {[regexp {^DFF} $name]} {
    dict incr counts plain_flop
  } elseif {[regexp {^ICG} $name]} {
    dict incr counts clock_gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffer
  } elseif {[regexp {^INV} $name]} {
    dict incr counts inverter
  } else {
    dict incr counts other
  }
}

set core_area [expr {3.0 * $core_width * $core_width / 8.0}]
set utilization [expr {($cell_area + $macro_area_placed) / $core_area}]

set report [open $out/utilization.rpt w]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area_placed]
puts $report [format "utilization %.4f" $utilization]
puts $report [format "cells %d" $logic]
dict for {kind count} $counts {
  puts $report [format "%s %d" $kind $count]
}
puts $report [format "slvt_share %.4f" [expr {$logic > 0 ? double($slvt) / $logic : 0}]]
close $report

# Density over 10 um bins: cell area over the free row area of each bin
set bin 10.0
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $dbu / $bin))}]
set lines [expr {int(ceil(double([$die yMax]) / $dbu / $bin))}]
set used [dict create]
set free [dict create]
set step [expr {int($bin * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {int(([$box yMin] + [$box yMax]) / 2 / $step)}]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $x1} {
    set x1 [expr {min(($x / $step + 1) * $step, [$box xMax])}]
    dict incr free "[expr {$x / $step}],$j" [expr {($x1 - $x) * ([$box yMax] - [$box yMin])}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]"
  dict incr used $key [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set map [open $out/density.rpt w]
puts $map "# cell area over row area in $bin um bins, north at the top; - no rows, # over 90%"
set peak 0.0
for {set j [expr {$lines - 1}]} {$j >= 0} {incr j -1} {
  set text ""
  for {set i 0} {$i < $columns} {incr i} {
    set key "$i,$j"
    if {![dict exists $free $key] || [dict get $free $key] == 0} {
      append text "  -"
      continue
    }
    set fill [expr {double([expr {[dict exists $used $key] ? [dict get $used $key] : 0}]) / [dict get $free $key]}]
    set peak [expr {max($peak, $fill)}]
    if {$fill > 0.9} {
      append text "  #"
    } else {
      append text [format " %2d" [expr {int($fill * 100)}]]
    }
  }
  puts $map $text
}
close $map

# Global routing, for congestion only; the database is not saved
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
tee -variable routing -quiet {global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt}
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing -> resource demand usage - - overflow]} {
  error "no congestion table in the global routing output"
}
set report [open $out/routing.rpt w]
puts $report $routing
close $report

set summary [open $out/summary.rpt w]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
puts $summary [format "hold_ps %.1f" $hold]
puts $summary [format "setup_violations %d" $failing]
puts $summary [format "utilization %.4f" $utilization]
puts $summary [format "peak_bin_density %.3f" $peak]
puts $summary [format "routing_usage_pct %.2f" $usage]
puts $summary [format "routing_overflow %d" $overflow]
close $summary
