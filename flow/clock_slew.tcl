# Clock slew at the register and SRAM clock pins of the final layout, at the
# typical corner on the flow's extraction, worst pins first. Sign-off holds
# these pins to 60 ps at that corner, which the flow's own repairs, at the
# slow and fast corners against the Liberty limits, do not see.

set flow_dir $::env(FLOW_DIR)
foreach lib $::env(CLOCK_SLEW_LIBS) {
  read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Pins with their leaf nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set name [get_full_name [get_nets -of_objects $pin]]
  set net [$block findNet $name]
  set span 0.0
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    lassign [[$net getFirstOutput] getAvgXY] found x0 y0
    set xs [list $x0]
    set ys [list $y0]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }
  lappend rows [list [get_full_name $pin] $slew $name $span]
}

set out [open $::env(CLOCK_SLEW_OUT) w]
puts $out [format "%-9s %-9s %-48s %s" "slew_ps" "net_um" "net" "pin"]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 24] {
  lassign $row pin slew name span
  puts $out [format "%-9.1f %-9.1f %-48s %s" $slew $span $name $pin]
}
puts $out "clock pins: [llength $rows]"
close $out
