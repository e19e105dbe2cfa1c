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

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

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

# Supply shapes
# Each strap is drawn as a plain rectangle on a new wire of its net, and is
# joined by the block's own via definitions, the ones the grid generator drew
# for the same widths: to the straps of its net on the layers above and
# below where they cross, and for an M5 strap, by a via stack to each row
# rail of its net that runs under it.
set supply_nets {VDD VSS}
foreach net $supply_nets {
  set eco_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
array set via_count {}
set added {}

proc supply_shapes {net layer {shape_type ""}} {
  set shapes {}
  foreach swire [[$::block findNet $net] getSWires] {
    if {$swire eq $::eco_wire($net)} {
      continue
    }
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {$shape_type ne "" && [$shape getWireShapeType] ne $shape_type} {
        continue
      }
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc block_via {name} {
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    error "the database has no via $name"
  }
  return $via
}

proc add_via {net name x y} {
  odb::dbSBox_create $::eco_wire($net) [block_via $name] $x $y STRIPE
  incr ::via_count($name)
}

# A new shape may not come closer than the layer's wide-metal spacing to a
# supply shape of the other net.
proc check_clearance {net layer x0 y0 x1 y1} {
  set gap [to_dbu 0.072]
  foreach other $::supply_nets {
    if {$other eq $net} {
      continue
    }
    foreach shape [supply_shapes $other $layer] {
      lassign $shape a b c d
      if {$a < $x1 + $gap && $c > $x0 - $gap && $b < $y1 + $gap && $d > $y0 - $gap} {
        error "new $net $layer shape ([expr {$x0 / double($::dbu)}], [expr {$y0 / double($::dbu)}]) to\
          ([expr {$x1 / double($::dbu)}], [expr {$y1 / double($::dbu)}]) comes within 0.072 um of $other"
      }
    }
  }
}

proc add_rect {net layer x0 y0 x1 y1} {
  check_clearance $net $layer $x0 $y0 $x1 $y1
  odb::dbSBox_create $::eco_wire($net) [$::tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

# Vertical M5 strap of the core grid's width at x (um), from y0 to y1
proc m5_strap {net x y0 y1} {
  set half [to_dbu 0.108]
  set X [to_dbu $x]
  set Y0 [to_dbu $y0]
  set Y1 [to_dbu $y1]
  if {($X - [to_dbu 0.024]) % [to_dbu 0.048] != 0} {
    error "M5 strap at $x um is off the phase of the grid's M5 straps (0.024 + 0.048 k um)"
  }
  add_rect $net M5 [expr {$X - $half}] $Y0 [expr {$X + $half}] $Y1
  set up 0
  foreach shape [supply_shapes $net M6 STRIPE] {
    lassign $shape a b c d
    # Straps only: the thin M6 shapes along the core's edge take no via.
    if {$a <= $X - $half && $c >= $X + $half && $b >= $Y0 && $d <= $Y1 && $d - $b == 2 * [to_dbu 0.272]} {
      add_via $net VIA56_8_3_66_58 $X [expr {($b + $d) / 2}]
      incr up
    }
  }
  set down 0
  foreach shape [supply_shapes $net M2 FOLLOWPIN] {
    lassign $shape a b c d
    set yc [expr {($b + $d) / 2}]
    if {$a <= $X - $half && $c >= $X + $half && $yc - [to_dbu 0.05] > $Y0 && $yc + [to_dbu 0.05] < $Y1} {
      add_via $net VIA23_1_6_36_36 $X $yc
      add_via $net VIA34_1_4_58_52 $X $yc
      add_via $net via4_5_216_32_1_1_250_58 $X $yc
      # M3 landing of the stack, as the grid generator draws it
      odb::dbSBox_create $::eco_wire($net) [$::tech findLayer M3] [expr {$X - [to_dbu 0.099]}] [expr {$yc - [to_dbu 0.017]}] \
        [expr {$X + [to_dbu 0.099]}] [expr {$yc + [to_dbu 0.017]}] STRIPE
      incr down
    }
  }
  if {$up == 0 || $down == 0} {
    error "M5 strap of $net at $x um meets $up M6 straps and $down rails of its net"
  }
  lappend ::added [format "%s M5 x %.3f y %.3f to %.3f: %d vias to M6, %d stacks to rails" $net $x $y0 $y1 $up $down]
}

# Horizontal M6 strap of the core grid's width at y (um), from x0 to x1
proc m6_strap {net y x0 x1} {
  set half [to_dbu 0.272]
  set Y [to_dbu $y]
  set X0 [to_dbu $x0]
  set X1 [to_dbu $x1]
  add_rect $net M6 $X0 [expr {$Y - $half}] $X1 [expr {$Y + $half}]
  set up 0
  foreach shape [supply_shapes $net M7 STRIPE] {
    lassign $shape a b c d
    if {$b <= $Y - $half && $d >= $Y + $half && $a >= $X0 && $c <= $X1} {
      add_via $net via6_7_544_544_7_2_340_80 [expr {($a + $c) / 2}] $Y
      incr up
    }
  }
  set down 0
  foreach shape [supply_shapes $net M5 STRIPE] {
    lassign $shape a b c d
    if {$b <= $Y - $half && $d >= $Y + $half && $a >= $X0 && $c <= $X1} {
      set width [expr {$c - $a}]
      if {$width == [to_dbu 0.216]} {
        add_via $net VIA56_8_3_66_58 [expr {($a + $c) / 2}] $Y
      } elseif {$width == [to_dbu 0.6]} {
        add_via $net VIA56_8_10_66_58 [expr {($a + $c) / 2}] $Y
      } else {
        continue
      }
      incr down
    }
  }
  if {$up == 0} {
    error "M6 strap of $net at $y um meets no M7 strap of its net"
  }
  lappend ::added [format "%s M6 y %.3f x %.3f to %.3f: %d vias to M7, %d vias to M5" $net $y $x0 $x1 $up $down]
}

source flow/eco_ir_metal.tcl

set report [open $out/metal.rpt w]
foreach line $::added {
  puts $report $line
}
foreach name [lsort [array names via_count]] {
  puts $report "vias $name $via_count($name)"
}
close $report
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
