# Copy of a database without some supply straps, for the IR check's bad cases

# Straps are taken by layer and centre line, on the nets of IR_STRIP_NETS
# (VDD and VSS by default). IR_STRIP_AT names them as pairs of layer and
# centre line in um, and each must be found on every net stripped. Without
# it, an IR_STRIP_EVERY of 1 takes every strap of IR_STRIP_LAYER, and 2
# every second strap of each rail, counted by centre line from the strap
# IR_STRIP_FIRST (0 by default). The vias on a strap go with it.
set nets [expr {[info exists ::env(IR_STRIP_NETS)] ? $::env(IR_STRIP_NETS) : {VDD VSS}}]
if {[info exists ::env(IR_STRIP_AT)]} {
  if {[llength $::env(IR_STRIP_AT)] == 0 || [llength $::env(IR_STRIP_AT)] % 2} {
    error "IR_STRIP_AT must give pairs of layer and centre line, not '$::env(IR_STRIP_AT)'"
  }
}

read_db $::env(IR_STRIP_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc strap_centre {shape} {
  expr {[$shape getDX] >= [$shape getDY] ? [$shape yCenter] : [$shape xCenter]}
}

foreach net $nets {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    error "no net $net"
  }

  # Straps to remove, as layer and centre line in dbu
  set removed {}
  if {[info exists ::env(IR_STRIP_AT)]} {
    foreach {layer centre} $::env(IR_STRIP_AT) {
      lappend removed [list $layer [expr {round($centre * $dbu)}]]
    }
    set described "[llength $removed] straps at the given centre lines"
  } else {
    set layer $::env(IR_STRIP_LAYER)
    set every $::env(IR_STRIP_EVERY)
    set first [expr {[info exists ::env(IR_STRIP_FIRST)] ? $::env(IR_STRIP_FIRST) : 0}]
    set centres {}
    foreach swire [$db_net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          lappend centres [strap_centre $shape]
        }
      }
    }
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] == 0} {
      error "$net has no strap on $layer"
    }
    for {set index $first} {$index < [llength $centres]} {incr index $every} {
      lappend removed [list $layer [lindex $centres $index]]
    }
    set described "[llength $removed] of [llength $centres] $layer straps"
  }

  # Straps first, then the vias whose centre lies on one of them
  set boxes {}
  set found {}
  set straps 0
  foreach swire [$db_net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set strap [list [[$shape getTechLayer] getName] [strap_centre $shape]]
      if {$strap in $removed} {
        lappend boxes [list [lindex $strap 0] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend found $strap
        odb::dbSBox_destroy $shape
        incr straps
      }
    }
  }
  foreach strap $removed {
    if {$strap ni $found} {
      error "$net has no [lindex $strap 0] strap with its centre line at [expr {[lindex $strap 1] / double($dbu)}] um"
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
      set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set x [$shape xCenter]
      set y [$shape yCenter]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer in $via_layers && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $shape
          incr vias
          break
        }
      }
    }
  }
  puts "$net: removed $described ($straps shapes) and $vias vias"
}

write_db $::env(IR_STRIP_DB_OUT)
