# mdp's LEF abstract and timing model, read afresh and placed in a small top

set report [open $::env(VIEW_REPORT) w]

# Libraries
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)

# The abstract as read
set db [ord::get_db]
set master [$db findMaster mdp]
if {$master eq "NULL"} {
  error "check_views: the LEF has no macro mdp"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
puts $report "lef_macro [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
      puts $report "lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $layer [box_text $box]"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
  puts $report "lef_obs $layer [box_text $box]"
}

# Small top with mdp placed as a macro
read_verilog $::env(VIEW_WRAPPER)
link_design mdp_views_wrapper
initialize_floorplan -die_area {0 0 400 250} -core_area {10 10 390 240} -site asap7sc7p5t
set block [ord::get_db_block]
set instance [$block findInst u_mdp]
$instance setLocation [expr {20 * $dbu}] [expr {20 * $dbu}]
$instance setPlacementStatus FIRM
puts $report "placed u_mdp [$instance getPlacementStatus] [box_text [$instance getBBox]]"
puts $report "model_cell [get_full_name [get_property [get_cells u_mdp] liberty_cell]]"

# Timing through the model
read_sdc $::env(VIEW_WRAPPER_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock > $::env(VIEW_REPORT).setup
foreach port {iss_ld_valid[0] sta_valid[0] unc_cfg_valid prd_ld_valid[0] rbk_valid unc_hint_valid} {
  set pin [get_pins u_mdp/$port]
  foreach side {max min} {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      puts $report "path $port $side none"
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "path %s %s %s %s %.2f" $port $side [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
report_checks -through [get_pins u_mdp/*] -path_delay max -group_path_count 10 -digits 1 > $::env(VIEW_REPORT).paths
close $report
