# Flat timing of the final mdp at its ports, at one corner, against which the
# timing model is judged

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FLOW_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Arrival of a clock's rising edge at its own port, which the model counts
# from
proc port_arrival {clock} {
  set port [lindex [get_property $clock sources] 0]
  with_output_to_variable text [list report_arrival $port]
  if {![regexp "\\([get_name $clock] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "check_views_flat: no arrival of [get_name $clock] at its port"
  }
  return $late
}

set clocks {}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  dict set clocks [get_name $clock] [list [get_property $clock period] [port_arrival $clock] \
    [get_property $port slew_max_rise]]
}

set table [open $::env(VIEW_FLAT) w]
puts $table "# kind port edge clock flat_ps port_slew_ps clock_slew_ps"

# Inputs: the latest arrival at the port, relative to the clock edge at the
# clock port, that still meets setup at the worst register behind it. The
# model leaves the clock uncertainty to the chip, so it is taken out here.
set_clock_uncertainty -setup 0 [all_clocks]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clocks $name]} {
    continue
  }
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1]
    set path [lindex $paths 0]
    if {$path eq "" || [get_property $path endpoint_clock] eq ""} {
      puts $table "input $name $edge none"
      continue
    }
    set clock [get_name [get_property $path endpoint_clock]]
    lassign [dict get $clocks $clock] period offset clock_slew
    set start [lindex [get_property $path points] 0]
    set arrival [expr {[get_property $start arrival] - $offset}]
    set setup [expr {$period - [get_property $path slack] - $arrival}]
    puts $table [format "input %s %s %s %.2f %.2f %.2f" $name $edge $clock $setup \
      [get_property $port slew_max_$edge] $clock_slew]
  }
}

# Outputs: the latest arrival at the port after the clock edge at the clock
# port. The model's delay arcs carry no derate, since the chip derates them
# with its own, so the derates are taken out here.
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set paths [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1]
    set path [lindex $paths 0]
    if {$path eq "" || [get_property $path startpoint_clock] eq ""} {
      puts $table "output $name $edge none"
      continue
    }
    set clock [get_name [get_property $path startpoint_clock]]
    lassign [dict get $clocks $clock] period offset clock_slew
    set arrival [expr {[get_property $path arrival] - $offset}]
    puts $table [format "output %s %s %s %.2f %.2f %.2f" $name $edge $clock $arrival \
      [get_property $port slew_max_$edge] $clock_slew]
  }
}
close $table
