# Metal-only ECO on the final layout of release 1.1: supply metal where the
# static drop at the SRAM views' load builds up, and the signal wires that the
# new metal blocks, routed again around it. No cell is added, removed,
# resized or moved, fill included; pins and outline stay.
#
# Reads $FLOW_DIR/final.odb and the metal list flow/eco_ir_metal.tcl; writes
# $ECO_DIR/final.odb, final.def, final.v and the stage's reports.

set previous_stage final
set read_constraints 1
set both_corners 1
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set eco_dir $::env(ECO_DIR)
set out $eco_dir/eco_ir
file mkdir $out
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layers [list $min_clock_layer $max_clock_layer]

# Cells and wires of the start, to show at the end that the cells are the
# same and to count the nets whose wires changed
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Name and box of a supply box or a decoded wire shape; their accessors for
# a via of the block differ, so the caller names it.
proc shape_text {shape block_via} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape $block_via]
    }
    set name [$via getName]
  } else {
    set name [[$shape getTechLayer] getName]
  }
  return [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Each net's wire as the sorted text of its decoded segments, patches and
# vias, so that a wire rewritten in another order or direction reads the same.
# The supply nets' shapes are taken too, because the new straps change them.
proc wire_shapes {} {
  set wires {}
  set shape [odb::dbShape]
  set decoded [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend boxes [shape_text $box getBlockVia]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoded begin $wire
      while {[$decoded next $shape]} {
        lappend boxes [shape_text $shape getVia]
      }
    }
    dict set wires [$net getName] [join [lsort $boxes]]
  }
  return $wires
}

set start_cells [cell_places]
set start_wires [wire_shapes]

# Supply straps, joined by the grid generator's own via definitions
source flow/supply_metal.tcl
source flow/eco_ir_metal.tcl

write_supply_report $out/metal.rpt
puts "ECO metal: [llength $::added] straps"

# Signal wires that the new metal blocks are taken up and routed again by the
# router, which keeps every sound wire in place and moves neighbours only to
# make way. It is called again while that gains, as in the routing stage.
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
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit 2400
  set count [violations $out/drc.rpt]
  puts "ECO detailed route call $call: $count violations"
  if {$count == 0 || ($left >= 0 && $count > 0.8 * $left)} {
    break
  }
  set left $count
}
set antennas [check_antennas -report_file $out/antenna.rpt]

# Cells must be as they were; wires that changed are counted.
set end_cells [cell_places]
if {$end_cells ne $start_cells} {
  set changed 0
  dict for {name place} $end_cells {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $place} {
      incr changed
    }
  }
  error "the ECO changed $changed cells, and [expr {[dict size $start_cells] - [dict size $end_cells]}] fewer cells remain"
}
set end_wires [wire_shapes]
set rerouted 0
dict for {name shapes} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shapes} {
    incr rerouted
  }
}
dict for {name shapes} $start_wires {
  if {![dict exists $end_wires $name]} {
    incr rerouted
  }
}
set summary [open $out/summary.rpt w]
puts $summary "straps [llength $::added]"
puts $summary "router_violations $count"
puts $summary "antenna_violations $antennas"
puts $summary "nets_rerouted $rerouted"
puts $summary "cells [dict size $end_cells]"
close $summary
puts "ECO: $count router violations, $antennas antenna violations, $rerouted nets with changed wires"

write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/final.v
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
