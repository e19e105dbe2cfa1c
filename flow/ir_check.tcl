# Static IR drop of the routed mdp at the workload's activity, typical corner

set out $::env(IR_OUT)
file mkdir $out

# Views, database and parasitics
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Activity of the measured cycles
# The simulator writes one last time stamp after the dump is switched off, with
# every signal unknown, so the window is read from the bench's log and the dump
# is cut to it.
set window ""
set input [open $::env(IR_SIM_LOG)]
while {[gets $input line] >= 0} {
  if {[regexp {^POWER WINDOW cycles \d+ to \d+, ([\d.]+) ns to ([\d.]+) ns} $line -> window_start window_end]} {
    set window [list $window_start $window_end]
    break
  }
}
close $input
if {$window eq ""} {
  error "$::env(IR_SIM_LOG) has no POWER WINDOW line"
}

set input [open $::env(IR_VCD)]
set header ""
while {[gets $input line] >= 0 && ![string match {*$scope*} $line]} {
  append header "$line "
}
close $input
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
  error "$::env(IR_VCD) has no time scale ahead of its first scope"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin [expr {round([lindex $window 0] / $step_ns)}]
set end [expr {round([lindex $window 1] / $step_ns) - 1}]
puts "IR WINDOW [lindex $window 0] ns to [lindex $window 1] ns, dump steps $begin to $end"
read_vcd -scope $::env(IR_VCD_SCOPE) -begin_time $begin -end_time $end $::env(IR_VCD)
report_activity_annotation > $out/annotation.rpt

# Power
report_power -digits 4 > $out/power.rpt
set macro_power [dict create {*}$::env(IR_MACRO_MW)]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_power $master]} {
    error "macro [$inst getName] ($master) has no power of its own in IR_MACRO_MW"
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  error "the database has no macro"
}
set macro_cells {}
foreach master [dict keys $macro_power] {
  set macro_cells [concat $macro_cells [get_cells -quiet -filter "ref_name == $master" *]]
}
report_power -digits 4 -instances $macro_cells > $out/macros.rpt

# Macro outlines, and the cells without logic, for naming the place of a drop
set listed [open $out/macros.txt w]
foreach inst $macros {
  set box [$inst getBBox]
  puts $listed [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $listed
set listed [open $out/physical.txt w]
foreach inst [$block getInsts] {
  set logic 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set logic 1
      break
    }
  }
  if {!$logic} {
    puts $listed [$inst getName]
  }
}
close $listed

# Feed points
# Each point becomes a square as wide as the strap it lands on. The chip's feed
# is given as a point, so the square ties the strap across its width and no
# further, and no bump size is assumed.
set supply ""
set points {}
set input [open $::env(IR_SOURCES)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  } elseif {[regexp {^supply\s+(\S+)$} $line -> supply]} {
    continue
  } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> net layer x y]} {
    dict lappend points $net [list $layer $x $y]
  } else {
    error "$::env(IR_SOURCES): unparsed line: $line"
  }
}
close $input
if {$supply eq ""} {
  error "$::env(IR_SOURCES) gives no supply"
}

set rails {}
foreach net [dict keys $points] {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ni {POWER GROUND}} {
    error "$net of the feed points is no supply net of the database"
  }
  set volts [expr {[$db_net getSigType] eq "POWER" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set vsrc [open $out/$net.vsrc w]
  foreach point [dict get $points $net] {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set size 0
    foreach swire [$db_net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        if {$px >= [$shape xMin] && $px <= [$shape xMax] && $py >= [$shape yMin] && $py <= [$shape yMax]} {
          set size [expr {double(min([$shape getDX], [$shape getDY])) / $dbu}]
          break
        }
      }
      if {$size > 0} {
        break
      }
    }
    if {$size == 0} {
      error "feed point ($x, $y) of $net lands on no $layer wire of $net"
    }
    puts $vsrc [format "%.4f, %.4f, %.4f, %g" $x $y $size $volts]
  }
  close $vsrc
  puts "IR SOURCES $net [llength [dict get $points $net]] points at $volts V"
  lappend rails $net
}
foreach net {VDD VSS} {
  if {$net ni $rails} {
    error "no feed point for $net"
  }
}

# Both rails under both loads
# The views' own SRAM power comes first, because an instance power once set
# cannot be taken back.
set failed {}
proc analyze_rails {load} {
  global out rails failed
  file mkdir $out/$load
  foreach net $rails {
    puts "IR RUN $load $net"
    if {[catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$load/$net.voltage.csv \
                  -error_file $out/$load/$net.error.rpt -enable_em -em_outfile $out/$load/$net.em.csv} message]} {
      puts "IR RUN FAILED $load $net: $message"
      lappend failed "$load $net"
    }
  }
}

analyze_rails views

foreach inst $macros {
  set power [expr {[dict get $macro_power [[$inst getMaster] getName]] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts "IR SRAM POWER [join [lmap {master mw} $macro_power {list $master $mw mW}] {, }]"
analyze_rails spec

# Share of each layer in the drop, at the specified load: each layer in turn
# is made a thousand times less resistive and the rails are solved again.
if {[info exists ::env(IR_LAYERS)] && $::env(IR_LAYERS)} {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
  set input [open $rc_file]
  set layer_rc {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+.*-resistance\s+(\S+)} $line -> kind name resistance]} {
      lappend layer_rc [list $kind $name $resistance]
    }
  }
  close $input
  foreach entry $layer_rc {
    lassign $entry kind name resistance
    set_layer_rc -$kind $name -resistance [expr {$resistance * 1e-3}]
    foreach net $rails {
      puts "IR LAYER $name $net"
      if {[catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc} message]} {
        puts "IR LAYER FAILED $name $net: $message"
      }
    }
    source $rc_file
  }
}

if {[llength $failed] > 0} {
  error "analyze_power_grid failed on: [join $failed {, }]"
}
