# Supply straps added to the grid, for the IR ECO and the grid script
#
# Reads block, tech and dbu from the caller. Each strap is drawn as a plain
# rectangle on a new wire of its net, and is joined to the straps of its net
# on the layers above and below where they cross, and for an M5 strap, by a
# via stack to each row rail of its net that runs under it. By default the
# vias are the block's own, the ones the grid generator drew for the same
# widths. With exact_width_vias set, the rail stacks and the M6-M7 arrays
# are drawn so that each cut meets the deck's via-width rules instead (see
# rail_stack and m7_vias).

set supply_nets {VDD VSS}
foreach net $supply_nets {
  set supply_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
array set via_count {}
set added {}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc supply_shapes {net layer {shape_type ""}} {
  set shapes {}
  foreach swire [[$::block findNet $net] getSWires] {
    if {$swire eq $::supply_wire($net)} {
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
  odb::dbSBox_create $::supply_wire($net) [block_via $name] $x $y STRIPE
  incr ::via_count($name)
}

proc add_tech_via {net name x y} {
  set via [$::tech findVia $name]
  if {$via eq "NULL"} {
    error "the technology has no via $name"
  }
  odb::dbSBox_create $::supply_wire($net) $via $x $y STRIPE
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
  odb::dbSBox_create $::supply_wire($net) [$::tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

proc exact_width_vias {} {
  return [expr {[info exists ::exact_width_vias] && $::exact_width_vias}]
}

# Stack from an M2 rail at y up to an M5 strap of the core grid's width at x
# (dbu). The grid generator's stack lands six V2 cuts on one M3 pad, so the
# four inner cuts touch no M3 edge and break V2.M3.AUX.2. The exact-width
# stack puts each V2 cut on an M3 stub of its own width, the kit's VIA23 and
# VIA34 at four points under the same M4-M5 via. The points are 0.054 um
# apart for the V3 cut spacing of 0.034 um, and each stub is drawn 0.038 um
# long, because the two vias' own M3 (0.034 um) is under the M3 minimum area.
proc rail_stack {net x y} {
  if {[exact_width_vias]} {
    foreach offset {-0.081 -0.027 0.027 0.081} {
      set stub [expr {$x + [to_dbu $offset]}]
      add_tech_via $net VIA23 $stub $y
      add_tech_via $net VIA34 $stub $y
      odb::dbSBox_create $::supply_wire($net) [$::tech findLayer M3] [expr {$stub - [to_dbu 0.009]}] \
        [expr {$y - [to_dbu 0.019]}] [expr {$stub + [to_dbu 0.009]}] [expr {$y + [to_dbu 0.019]}] STRIPE
    }
    add_via $net via4_5_216_32_1_1_250_58 $x $y
    return
  }
  add_via $net VIA23_1_6_36_36 $x $y
  add_via $net VIA34_1_4_58_52 $x $y
  add_via $net via4_5_216_32_1_1_250_58 $x $y
  # M3 landing of the stack, as the grid generator draws it
  odb::dbSBox_create $::supply_wire($net) [$::tech findLayer M3] [expr {$x - [to_dbu 0.099]}] [expr {$y - [to_dbu 0.017]}] \
    [expr {$x + [to_dbu 0.099]}] [expr {$y + [to_dbu 0.017]}] STRIPE
}

# V6 array where an M6 strap crosses an M7 strap of the grid's width at x, y
# (dbu). The grid's array has its two columns of cuts 0.086 um inside the M7
# edges, so no cut is as wide as M7 and each breaks V6.M7.AUX.2. The
# exact-width array takes the same 7 x 2 cuts of the M7_M6 via rule with the
# columns flush with the M7 edges, which that rule's zero enclosure allows.
proc m7_vias {net x y} {
  if {![exact_width_vias]} {
    add_via $net via6_7_544_544_7_2_340_80 $x $y
    return
  }
  set name via6_7_544_544_7_2_512_80
  if {[$::block findVia $name] eq "NULL"} {
    set grid_via [block_via via6_7_544_544_7_2_340_80]
    set params [$grid_via getViaParams]
    $params setXCutSpacing [to_dbu 0.480]
    $params setXTopEnclosure 0
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$grid_via getViaGenerateRule]
    $via setViaParams $params
  }
  add_via $net $name $x $y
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
      rail_stack $net $X $yc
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
      m7_vias $net [expr {($a + $c) / 2}] $Y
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

# The procs above join a new strap only to the metal that was there before,
# so new M5 and M6 straps of a net that cross are left unjoined. This adds
# their V5 arrays.
proc join_added_straps {} {
  foreach net $::supply_nets {
    set m5 {}
    set m6 {}
    foreach shape [$::supply_wire($net) getWires] {
      if {[$shape isVia]} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "M5" && [$shape getDX] == [to_dbu 0.216]} {
        lappend m5 $box
      } elseif {$layer eq "M6" && [$shape getDY] == [to_dbu 0.544]} {
        lappend m6 $box
      }
    }
    set joined 0
    foreach strap $m5 {
      lassign $strap a b c d
      foreach cross $m6 {
        lassign $cross e f g h
        if {$e <= $a && $g >= $c && $b <= $f && $d >= $h} {
          add_via $net VIA56_8_3_66_58 [expr {($a + $c) / 2}] [expr {($f + $h) / 2}]
          incr joined
        }
      }
    }
    lappend ::added "$net: $joined crossings of new M5 and M6 straps joined"
  }
}

# Metal report of the added straps and their vias
proc write_supply_report {path} {
  set report [open $path w]
  foreach line $::added {
    puts $report $line
  }
  foreach name [lsort [array names ::via_count]] {
    puts $report "vias $name $::via_count($name)"
  }
  close $report
}

# The core M5 straps over the south band stop at the macros' halo, a few
# tenths of a um above the rails of the first row of cells above it, so that
# row draws its current along M1 and M2 from the channel straps. Each such
# strap is carried down over that row, at its own x, with a stack to each
# rail of its net there.
proc extend_straps_over_halo {net band_top halo} {
  set start [expr {$band_top + $halo}]
  set count 0
  foreach shape [supply_shapes $net M5 STRIPE] {
    lassign $shape a b c d
    if {$c - $a != [to_dbu 0.216] || $b < $start - [to_dbu 0.1] || $b > $start + [to_dbu 0.6]} {
      continue
    }
    set X [expr {($a + $c) / 2}]
    set Y0 [expr {$start - [to_dbu 0.3]}]
    add_rect $net M5 $a $Y0 $c [expr {$b + [to_dbu 0.1]}]
    foreach rail [supply_shapes $net M2 FOLLOWPIN] {
      lassign $rail ra rb rc rd
      set yc [expr {($rb + $rd) / 2}]
      if {$ra <= $a && $rc >= $c && $yc > $Y0 + [to_dbu 0.05] && $yc < $b} {
        rail_stack $net $X $yc
      }
    }
    incr count
  }
  if {$count == 0} {
    error "no $net M5 strap starts at the halo above y = [expr {$band_top / double($::dbu)}] um"
  }
  lappend ::added "$net M5: $count straps carried down over the halo row"
}
