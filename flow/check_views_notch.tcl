# mdp's abstract in a small top, with cells placed and routed in its notch

set report [open $::env(VIEW_REPORT) w]

# Libraries
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)

# Floorplan
# The core and mdp's origin lie on the site and row grid, and so do the
# notch's edges, which are whole sites and rows from mdp's origin.
read_verilog $::env(VIEW_NOTCH_TOP)
link_design mdp_views_notch
initialize_floorplan -die_area {0 0 300 180} -core_area {10.8 10.8 289.2 169.2} -site asap7sc7p5t
source $::env(PLATFORM_DIR)/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# mdp and its notch
set x 21.6
set y 21.6
place_inst -name u_mdp -origin [list $x $y] -orient R0 -status FIRM
puts $report "block u_mdp [box_text [[$block findInst u_mdp] getBBox]]"
lassign $::env(VIEW_NOTCH) left bottom right top
set left [expr {$left + $x}]
set right [expr {$right + $x}]
set bottom [expr {$bottom + $y}]
set top [expr {$top + $y}]
puts $report "notch $left $bottom $right $top"

# Cells in the notch, against its edges
set row_height 0.27
set width [microns [[[$block findInst notch_east] getMaster] getWidth]]
place_inst -name notch_corner -origin [list $left $bottom] -status PLACED
place_inst -name notch_east -origin [list [expr {$right - $width}] $bottom] -status PLACED
place_inst -name notch_north -origin [list $left [expr {$top - $row_height}]] -status PLACED
set cells {notch_corner notch_east notch_north}
set wanted {}
foreach name $cells {
  dict set wanted $name [[$block findInst $name] getLocation]
}

# The legalizer must leave every cell where it is.
if {[catch {detailed_placement} message]} {
  puts $report "detailed_placement failed: $message"
}
foreach name $cells {
  set inst [$block findInst $name]
  set state [expr {[$inst getLocation] eq [dict get $wanted $name] ? "kept" : "moved"}]
  puts $report "cell $name $state [box_text [$inst getBBox]]"
}
file delete $::env(VIEW_REPORT).placement
if {[catch {check_placement -verbose -report_file_name $::env(VIEW_REPORT).placement} message]} {
  puts $report "check_placement failed: $message"
} else {
  puts $report "check_placement passed"
}

# Routing across the notch
set_routing_layers -signal M2-M7
if {[catch {global_route} message]} {
  puts $report "global_route failed: $message"
}

# The two nets route clean in the first round. The rounds are capped at two
# because the router spends minutes on a marker that it cannot mend.
set drc $::env(VIEW_REPORT).drc
file delete $drc
if {[catch {detailed_route -output_drc $drc -droute_end_iter 2 -verbose 0} message]} {
  puts $report "detailed_route failed: $message"
} elseif {[file exists $drc]} {
  set handle [open $drc]
  puts $report "drc_markers [regexp -all -line {^\s*violation type:} [read $handle]]"
  close $handle
} else {
  puts $report "detailed_route failed: no DRC report"
}
write_def $::env(VIEW_REPORT).def
close $report
