# Clock trees of mdp, then setup and hold repair on the built trees

set previous_stage 4_place
set read_constraints 1
set both_corners 1
source flow/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer

# Clock wires are estimated on the clock layers, not with the platform's
# average wire, which is nearly three times as resistive as M5.
set_wire_rc -clock -layers [list $min_clock_layer $max_clock_layer]

# Macro clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from their registers, so their pins join the register tree after it is
# built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins off the tree: [llength $macro_clocks]"

# Trees of LVT buffers, skew in ps
# A grade may bound the span of each leaf cluster (cluster_max_diameter, um).
set tree_options {}
if {[info exists cluster_max_diameter]} {
  lappend tree_options -sink_clustering_max_diameter $cluster_max_diameter
}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 25 -sink_clustering_size 24 {*}$tree_options

# Macro clock pins onto the register tree
# Each pin takes the leaf net, of the branch that it left, whose driver is
# nearest to it.
proc leaf_nets {net} {
  set leaves {}
  set frontier [list $net]
  while {$frontier ne {}} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set leaf 1
      } elseif {[regexp {^(BUF|CKBUF)} [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend frontier $out
        }
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

set macro_pins [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm name
  set net [$block findNet $name]
  set leaves [leaf_nets $net]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $net
  set best_distance inf
  foreach leaf $leaves {
    lassign [driver_place $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict lappend macro_pins [[$iterm getInst] getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "  %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Each SRAM's clock pins load a leaf net with about 25 fF apiece, which a
# leaf buffer sized for its registers drives with edges of 200 ps. Every
# SRAM gets a buffer of its own in front of its clock pins.
dict for {macro pins} $macro_pins {
  set label [regsub -all {[^A-Za-z0-9]+} $macro _]
  set loads {}
  foreach pin $pins {
    lappend loads [sta::find_pin $pin]
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads \
    -buffer_name ${label}_clock_buffer -net_name ${label}_clock

  # The buffer switches every cycle, so it stands just outside the pin
  # escape of its SRAM, where the rows have supply straps of their own.
  set sram [$block findInst $macro]
  set clock_pin [$sram findITerm [lindex [split [lindex $pins 0] /] end]]
  set buffer ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set box [$sram getBBox]
  lassign [$buffer getLocation] buffer_x buffer_y
  set reach [expr {round(($pin_escape + 1.0) * [$block getDbUnitsPerMicron])}]
  if {[$sram getOrient] in {MY R180}} {
    set buffer_x [expr {[$box xMax] + $reach}]
  } else {
    set buffer_x [expr {[$box xMin] - $reach - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $buffer_y
}

# Useful skew
# A grade may name registers (useful_skew_registers) whose worst paths in
# have less slack than their worst paths out. Their clock pins on each leaf
# net get a buffer of their own (useful_skew_buffer), which takes its delay
# from the paths out and gives it to the paths in. Hold repair below sees
# the later clock.
if {[info exists useful_skew_registers]} {
  foreach pattern $useful_skew_registers {
    set by_net [dict create]
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "useful skew: [$inst getName] has no connected CLK pin"
      }
      dict lappend by_net [[$clock_pin getNet] getName] [sta::find_pin "[$inst getName]/CLK"]
    }
    if {[dict size $by_net] == 0} {
      error "useful skew: $pattern matches no register"
    }
    set label [regsub -all {[^A-Za-z0-9]+} [string trimright $pattern *] _]
    set count 0
    set registers 0
    dict for {net pins} $by_net {
      insert_buffer -buffer_cell $useful_skew_buffer -load_pins $pins \
        -buffer_name ${label}_skew_buffer_$count -net_name ${label}_skew_clock_$count
      incr count
      incr registers [llength $pins]
    }
    puts "useful skew: $registers registers of $pattern behind $count buffers"
  }
  detailed_placement
}

# Port budgets against the built tree
# With the tree in place the constraints take the mean register arrival as
# the reference of every port delay.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The scan enable is left free here, so that hold repair also sees the shift
# paths from each flop to the next one of its chain. Sign-off holds it in
# each mode by the constraints of that mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew -digits 1
puts "before repair: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair, margins in ps
# Slew and load keep a fifth and a tenth of their limits in hand for the
# routed wires, which sign-off found up to 15% slower than the estimates.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage
