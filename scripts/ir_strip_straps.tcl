# Copy of a database without supply straps of one layer, for the IR check's bad cases

# At an IR_STRIP_EVERY of 1 every strap of the layer goes, at 2 every second
# strap of each rail, counted by centre line from the strap IR_STRIP_FIRST
# (0 by default). The vias on a strap go with it.
set layer $::env(IR_STRIP_LAYER)
set every $::env(IR_STRIP_EVERY)
set first [expr {[info exists ::env(IR_STRIP_FIRST)] ? $::env(IR_STRIP_FIRST) : 0}]
read_db $::env(IR_STRIP_DB_IN)
set block [ord::get_db_block]

foreach net {VDD VSS} {
  set db_net [$block findNet $net]

  # Straps of the layer, by centre line
  set centres {}
  foreach swire [$db_net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
        set horizontal [expr {[$shape getDX] >= [$shape getDY]}]
        lappend centres [expr {$horizontal ? [$shape yCenter] : [$shape xCenter]}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] == 0} {
    error "$net has no strap on $layer"
  }
  set removed_centres {}
  for {set index $first} {$index < [llength $centres]} {incr index $every} {
    lappend removed_centres [lindex $centres $index]
  }

  # Straps first, then the vias whose centre lies on one of them
  set boxes {}
  set straps 0
  foreach swire [$db_net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set horizontal [expr {[$shape getDX] >= [$shape getDY]}]
      if {($horizontal ? [$shape yCenter] : [$shape xCenter]) in $removed_centres} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        odb::dbSBox_destroy $shape
        incr straps
      }
    }
  }
  set vias 0
  foreach swire [$db_net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        continue
      }
      set x [$shape xCenter]
      set y [$shape yCenter]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $shape
          incr vias
          break
        }
      }
    }
  }
  puts "$net: removed [llength $removed_centres] of [llength $centres] $layer straps ($straps shapes) and $vias vias"
}

write_db $::env(IR_STRIP_DB_OUT)
