# Stand-alone SDC of one mode of mdp, from the committed constraints on the final layout

set mode $::env(VIEW_MODE)
set source_file $::env(VIEW_SDC_SOURCE)
set output $::env(VIEW_SDC_OUT)
set model_output $::env(VIEW_MODEL_SDC_OUT)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FLOW_DIR)/final.spef
set ::clock_tree_built 1

# Recording
# Every constraint command is wrapped. A call made from a line of a
# constraints file is recorded with that line, and passed on to the timer, so
# that later queries and the helper see the constraints in force. Calls from
# inside procedures (the helper's own) are passed on unrecorded.
namespace eval views_sdc {
  variable calls {}
  variable queries {}
  variable root [file normalize [file dirname $::env(VIEW_SDC_SOURCE)]]
}

proc views_sdc::caller {} {
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    return {}
  }
  set file [file normalize [dict get $frame file]]
  if {[file dirname $file] ne $views_sdc::root} {
    return {}
  }
  return [list $file [dict get $frame line]]
}

set views_sdc::constraint_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_max_delay set_max_time_borrow set_min_delay set_multicycle_path
  set_output_delay set_propagated_clock set_case_analysis set_drive set_driving_cell
  set_fanout_load set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
  set_operating_conditions set_port_fanout_number set_resistance set_timing_derate
  set_units set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  set_min_pulse_width set_max_dynamic_power set_max_leakage_power
  unset_case_analysis unset_timing_derate unset_propagated_clock unset_clock_latency
  unset_input_delay unset_output_delay unset_path_exceptions unset_clock_uncertainty
  remove_clock_latency remove_input_delay remove_output_delay remove_clock_groups
  reset_path delete_clock
}
set views_sdc::query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

foreach command $views_sdc::constraint_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::views_sdc::real_$command
  proc ::$command {args} [string map [list @ $command] {
    set where [views_sdc::caller]
    if {$where ne ""} {
      lappend views_sdc::calls [list @ $args {*}$where]
    }
    uplevel 1 [list ::views_sdc::real_@ {*}$args]
  }]
}
foreach command $views_sdc::query_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::views_sdc::real_$command
  proc ::$command {args} [string map [list @ $command] {
    set result [uplevel 1 [list ::views_sdc::real_@ {*}$args]]
    if {[views_sdc::caller] ne "" && $result ne ""} {
      dict set views_sdc::queries $result [list @ {*}[lmap word $args {regsub -all {\s+} [string trim $word] " "}]]
    }
    return $result
  }]
}

# Evaluation
source $source_file

# Writing
# Objects become the query that made them where there was one, and a list of
# names otherwise.
proc views_sdc::object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc views_sdc::object_name {object type} {
  switch $type {
    LibertyCell {
      return "[get_name [$object liberty_library]]/[get_name $object]"
    }
    Clock {
      return [get_name $object]
    }
    default {
      return [get_full_name $object]
    }
  }
}

proc views_sdc::word {argument} {
  variable queries
  if {[dict exists $queries $argument]} {
    return "\[[dict get $queries $argument]\]"
  }
  if {[catch {llength $argument}] || [llength $argument] == 0} {
    return [list $argument]
  }
  set types {}
  set names {}
  foreach element $argument {
    set type [object_type $element]
    if {$type eq ""} {
      return [list $argument]
    }
    dict set types $type 1
    lappend names [object_name $element $type]
  }
  if {[dict size $types] != 1} {
    error "views_sdc: a list of mixed objects ([dict keys $types]) has no single query"
  }
  set query [dict get {Pin get_pins Instance get_cells Port get_ports Clock get_clocks
    LibertyCell get_lib_cells Net get_nets} [lindex [dict keys $types] 0]]
  # Names without space, brace or backslash go inside one pair of braces, as
  # a hand-written SDC would have them.
  set names [lsort -dictionary $names]
  if {![regexp {[\s{}\\]} [join $names ""]]} {
    return "\[$query {[join $names " "]}\]"
  }
  return "\[[list $query $names]\]"
}

# Comments of a constraints file: each block of comment lines goes out once,
# before the first recorded command below it. The title line of each file is
# left out.
proc views_sdc::comment_blocks {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set blocks {}
  set block {}
  set start 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} {
      if {$block eq ""} {
        set start $number
      }
      lappend block [string trim $line]
    } elseif {$block ne ""} {
      lappend blocks [list $start $block]
      set block {}
    }
  }
  return $blocks
}

# The copy for the timing model leaves out the boundary driver. On the clock
# ports it would be counted into every arc of the model (20 to 30 ps on this
# layout), where the chip's own clock tree drives the block.
set views_sdc::out [open $output w]
set views_sdc::model_out [open $model_output w]
proc views_sdc::emit {text {files {full model}}} {
  variable out
  variable model_out
  if {"full" in $files} {
    puts $out $text
  }
  if {"model" in $files} {
    puts $model_out $text
  }
}
views_sdc::emit "# mdp in $mode mode, stand-alone constraints of the final layout (times in ps, loads in fF)" full
views_sdc::emit "# mdp in $mode mode for its timing model, without the boundary driver (times in ps, loads in fF)" model
views_sdc::emit "# Written by flow/views_sdc.tcl from [file tail $source_file] and the files it sources; do not edit."
views_sdc::emit "# Port budgets count from the register clock pin nearest the mean arrival of the"
views_sdc::emit "# built tree (-reference_pin), which the sign-off helper chooses for this layout."

set unwritten {}
set previous_file ""
foreach call $views_sdc::calls {
  lassign $call command arguments file line
  if {![dict exists $unwritten $file]} {
    dict set unwritten $file [views_sdc::comment_blocks $file]
  }
  set text {}
  set remaining {}
  foreach block [dict get $unwritten $file] {
    lassign $block start comment
    if {$start < $line} {
      if {$start == 1} {
        set comment [lrange $comment 1 end]
      }
      lappend text {*}$comment
    } else {
      lappend remaining $block
    }
  }
  dict set unwritten $file $remaining
  if {$file ne $previous_file || [llength $text]} {
    views_sdc::emit ""
  }
  set previous_file $file
  foreach comment $text {
    views_sdc::emit $comment
  }
  set words [list $command]
  foreach argument $arguments {
    lappend words [views_sdc::word $argument]
  }
  views_sdc::emit [join $words " "] [expr {$command eq "set_driving_cell" ? "full" : "full model"}]
}

# The helper propagates the clocks once the tree is built.
set propagated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    lappend propagated [get_name $clock]
  }
}
if {[llength $propagated]} {
  views_sdc::emit ""
  views_sdc::emit "# Clocks of the built tree"
  views_sdc::emit "set_propagated_clock \[get_clocks [list $propagated]\]"
}
close $views_sdc::out
close $views_sdc::model_out
puts "views_sdc: $mode, [llength $views_sdc::calls] constraints written to $output"
