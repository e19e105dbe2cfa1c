# Clock arrivals and scan-path polarity of the final mdp at one corner

foreach lib $::env(INTEGRATION_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FLOW_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The chip balances its tree on nominal delays, so the on-chip variation
# derates of the constraints are taken out.
unset_timing_derate

set figures [open $::env(INTEGRATION_OUT) w]
puts $figures "corner $::env(INTEGRATION_CORNER)"

# Early and late arrival of a clock's rising edge at a pin
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival $pin]
  set pattern "\\([get_name $clock] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    error "no rising arrival of [get_name $clock] at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Register clock pins
set sram_masters {fakeregfile_128x64 fakeram_256x64}
set clock_ports {}
set offsets {}
set register_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set offset [lindex [rising_arrival $clock $port] 1]
  dict set offsets $name $offset
  lappend clock_ports [get_full_name $port]
  puts $figures [format "port %s %s %.2f %.2f" $name [get_full_name $port] $offset [get_property $port slew_max_rise]]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell ref_name] in $sram_masters ? "sram" : "flop"}]
    lassign [rising_arrival $clock $pin] early late
    dict set register_pins [get_full_name $cell] $pin
    puts $figures [format "pin %s %s %s %.2f %.2f" $name $kind [get_full_name $pin] \
      [expr {$early - $offset}] [expr {$late - $offset}]]
  }
}

# Port registers
# Every functional input ends at flops or clock gates and every functional
# output comes from a flop, so the paths of each port name its sinks. Scan
# ports carry nothing in mission mode, and the resets are asynchronous.
set block [ord::get_db_block]
set skipped [concat $clock_ports {rst_core_n rst_uncore_n scan_en test_mode}]
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $skipped && ![string match scan_in* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
puts $figures "ports inputs [llength $inputs] outputs [llength $outputs]"

proc port_sink {side port clock pin} {
  global figures offsets
  lassign [rising_arrival $clock $pin] early late
  set offset [dict get $offsets [get_name $clock]]
  puts $figures [format "%s %s %s %s %.2f %.2f" $side [get_full_name $port] [get_name $clock] [get_full_name $pin] \
    [expr {$early - $offset}] [expr {$late - $offset}]]
}

foreach port $inputs {
  set found 0
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    if {[get_property $path endpoint_clock] ne ""} {
      port_sink capture $port [get_property $path endpoint_clock] [get_property $path endpoint_clock_pin]
      incr found
    }
  }
  if {$found == 0} {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    puts $figures "capture [get_full_name $port] none loads [llength [$net getITerms]]"
  }
}
foreach port $outputs {
  set found 0
  foreach path [find_timing_paths -from [all_clocks] -to $port -path_delay max -group_path_count 20 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set cell [get_full_name [get_cells -of_objects [get_property [lindex [get_property $path points] 0] pin]]]
    if {![dict exists $register_pins $cell]} {
      error "output [get_full_name $port] starts at $cell, which is no register"
    }
    port_sink launch $port [get_property $path startpoint_clock] [dict get $register_pins $cell]
    incr found
  }
  if {$found == 0} {
    set drivers {}
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
    puts $figures "launch [get_full_name $port] none driver [join [lsort -unique $drivers] ,]"
  }
}

# Scan paths
# Each chain is walked from its scan_in port through buffers and inverters to
# the SI pin of the next flop that its chain file names, and from that flop's
# QN on, counting the inversions on the way.

proc next_stage {net target} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $target} {
        lappend found $parity
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getName] eq $target && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $parity
      } elseif {[regexp {^(INV|CKINV|BUF|HB)} $master kind]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set flip [expr {$kind in {INV CKINV} ? 1 : 0}]
          lappend queue [list [$output getNet] [expr {$parity + $flip}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan path to $target found [llength $found] times"
  }
  return [lindex $found 0]
}

foreach chain_file [lsort [glob $::env(FLOW_DIR)/scan/chain_*.txt]] {
  set flops {}
  set input [open $chain_file]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend flops [string trim $line]
  }
  close $input
  regexp {chain_(\d+)\.txt$} $chain_file -> number
  set index [scan $number %d]
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"

  set inversions [next_stage [[$block findBTerm $scan_in] getNet] [lindex $flops 0]]
  set between 0
  set qn_inversions 0
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [$block findInst [lindex $flops $position]]
    if {$inst eq "NULL"} {
      error "chain $index: no instance [lindex $flops $position]"
    }
    set qn [$inst findITerm QN]
    if {$qn eq "NULL" || [$inst findITerm Q] ne "NULL"} {
      error "chain $index: [lindex $flops $position] has no QN alone"
    }
    incr qn_inversions
    set target [expr {$position + 1 < [llength $flops] ? [lindex $flops [expr {$position + 1}]] : $scan_out}]
    incr between [next_stage [$qn getNet] $target]
  }
  puts $figures [format "chain %d flops %d qn %d buffers_inverting %d to_first %d" $index [llength $flops] \
    $qn_inversions $between $inversions]
}

close $figures
