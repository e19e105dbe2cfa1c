# Timing-driven placement of mdp, with the scan chains stitched on the first
# global placement

set previous_stage 3_pdn
set read_constraints 1
source flow/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Cells over the notch
# The placer already counts the notch as full, having no rows there, so a
# placement blockage or a fence changes nothing. Its stopping overflow still
# leaves a few cells there, pulled across the inner corner by nets between
# the west leg and the east end of the lower leg. Each is moved to the nearer
# edge of the notch before repair, so that repair times them near their
# legal places.
proc clear_notch {} {
  global core_width core_height die_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(($die_margin + $core_width / 2.0) * $dbu)}]
  set y0 [expr {round(($die_margin + $core_height / 2.0) * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {[$box xMax] - $x0}]
    set dy [expr {[$box yMax] - $y0}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    if {$dx <= $dy} {
      $inst setLocation [expr {[$box xMin] - $dx}] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [expr {[$box yMin] - $dy}]
    }
    incr moved
  }
  return $moved
}
source $flow_dir/size.tcl

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Clock gates beside their registers
# The placer puts each gate between the enable logic and the clock root, up
# to 150 um from the registers it clocks, and the gated branch of the tree
# then runs that far on the clock layers. Each gate goes to the centre of its
# registers instead, and legalizing finds it a site there.
set gates_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$xs eq {}} {
    continue
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr gates_moved
}
puts "clock gates moved to their registers: $gates_moved"

puts "cells moved off the notch after global placement: [clear_notch]"

# Scan chains and port buffers
source flow/scan_stitch.tcl
buffer_ports -inputs -outputs

# Uncore reset delay for the scan modes
# With test_mode high, rst_uncore_n is a tester input with no minimum input
# delay, and its pin stands beside the uncore reset synchronizer and the link
# logic, so its hold and removal checks there need delay that the mission-mode
# repair never sees. In mission mode the pin only clears the synchronizer,
# with several hundred picoseconds of recovery slack to spare.
set block [ord::get_db_block]
set reset_port_net [[$block findBTerm rst_uncore_n] getNet]
set reset_input_buffer ""
foreach iterm [$reset_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set reset_input_buffer [$iterm getInst]
  }
}
if {$reset_input_buffer eq ""} {
  error "rst_uncore_n has no input buffer"
}
set reset_net [[$reset_input_buffer findITerm Y] getNet]
for {set delay_cell 0} {$delay_cell < 4} {incr delay_cell} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [$reset_net getName] \
    -buffer_name rst_uncore_delay -net_name rst_uncore_delayed
}
set_dont_touch [get_cells rst_uncore_delay*]
puts "uncore reset delay: [llength [get_cells rst_uncore_delay*]] cells after [$reset_input_buffer getName]"

# Repair and legalize
# Ports under case analysis (scan_en, test_mode) are buffered too, so the
# scan enable gets a tree of its own.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement

# Legalizing moves the few cells that global placement left over the notch
# and the macros, so their paths are repaired once more on legal positions.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
