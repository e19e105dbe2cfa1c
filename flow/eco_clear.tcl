# Status and clear (opcode 0x08) as a functional ECO on a released final
# layout, the same script for both grades. New cells decode 0x08 from the
# configuration FIFO's output register and present it to the released decode
# of 0x06, so the wait term of cfgq_pop and the status term of hintq_push are
# the released ones, and gate the D inputs of the 48 status counter flops so
# that they restart at the edge that pushes the word. No register is added and
# no existing cell moves; the new cells take filler sites beside the logic they
# join.
#
# Reads $FLOW_DIR/final.odb; writes $CLEAR_ECO_DIR/final.odb, final.def,
# final.v and the stage's reports.

set previous_stage final
set read_constraints 1
set both_corners 1
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set eco_dir $::env(CLEAR_ECO_DIR)
set out $eco_dir/eco_clear
file mkdir $out
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layers [list $min_clock_layer $max_clock_layer]

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_cells [cell_places]

# The router follows the edits from here on, and routes the changed nets
# when the session ends.
global_route -start_incremental

# Registers by name, without the suffix that synthesis appends
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]]
  dict lappend by_name $name $inst
}

proc find_one {name} {
  set found {}
  if {[dict exists $::by_name $name]} {
    set found [dict get $::by_name $name]
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] cells named $name, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# A register's value as a net of the wanted polarity (1 true, 0 complement).
# Each is tapped by a buffer or inverter of its own beside the register, so
# that the new wires do not load the register's own paths. The opcode bits
# feed the remap beside their registers and are taken as they are.
set literals {}
proc literal {pattern want {tap 1} {buffer BUFx2}} {
  set key "$pattern $want $tap"
  if {[dict exists $::literals $key]} {
    return [dict get $::literals $key]
  }
  set flop [find_one $pattern]
  if {[$flop findITerm QN] ne "NULL"} {
    set net [pin_net $flop QN]
    set polarity 0
  } else {
    set net [pin_net $flop Q]
    set polarity 1
  }
  set name [regsub -all {[^A-Za-z0-9]+} $pattern _]
  if {$polarity != $want} {
    set net [add_cell tap_inv_$name INVx2 [list A $net]]
  } elseif {$tap} {
    set net [add_cell tap_$name $buffer [list A $net]]
  }
  dict set ::literals $key $net
  return $net
}

# New cells and nets carry the prefix eco_clear_. A net is not named as its
# driver, since a parasitics file maps both kinds of name into one table.
# Each cell starts unplaced.
set new_cells {}
set touched_nets {}
proc add_cell {role cell inputs {vt L}} {
  set master [$::db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "ECO: no cell $cell"
  }
  set inst [odb::dbInst_create $::block $master eco_clear_$role]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  set net [odb::dbNet_create $::block eco_clear_${role}_net]
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  lappend ::new_cells $inst
  lappend ::touched_nets $net
  return $net
}

# Loads that shift a scan chain stay on the flop's own output.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [pin_net $inst Y]
      if {[llength [$next getBTerms]] > 0} {
        continue
      }
      foreach far [$next getITerms] {
        if {[[$far getMTerm] getName] eq "SI"} {
          error "ECO: [$net getName] reaches a scan input through [$inst getName]"
        }
      }
    }
    lappend loads $iterm
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::touched_nets $net
}

# Non-inverting buffers back to the net's first logic driver
proc buffer_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# Opcode bits in the configuration FIFO's output register
set opcode_flop {u_uncore.u_cfg_fifo.rd_data[%d]}
proc opcode_bit {bit want} {
  return [literal [format $::opcode_flop [expr {10 + $bit}]] $want 0]
}

# Loads of the three remapped bits, taken before any new cell joins them.
# These flops drive their complement (QN), and so do the new nets.
set remapped {}
foreach bit {3 2 1} {
  set flop [find_one [format $opcode_flop [expr {10 + $bit}]]]
  if {[$flop findITerm QN] eq "NULL"} {
    error "ECO: [$flop getName] has no QN"
  }
  dict set remapped $bit [functional_loads [pin_net $flop QN]]
}

# 0x08 reads as 0x06 to the released decode: bit 3 low, bits 2 and 1 high.
# The decode feeds the region RAM's address within the cycle, so each
# remapped bit takes two levels of SLVT logic from the flops.
set any_high [add_cell any_high NAND3xp33 [list A [opcode_bit 7 0] B [opcode_bit 6 0] C [opcode_bit 5 0]] SL]
set any_low_2 [add_cell any_low_2 NAND3xp33 [list A [opcode_bit 4 0] B [opcode_bit 1 0] C [opcode_bit 0 0]] SL]
set any_low_1 [add_cell any_low_1 NAND3xp33 [list A [opcode_bit 4 0] B [opcode_bit 2 0] C [opcode_bit 0 0]] SL]
set zeros_high [add_cell zeros_high AND4x1 [list A [opcode_bit 7 0] B [opcode_bit 6 0] C [opcode_bit 5 0] D [opcode_bit 4 0]] SL]
set zeros_low [add_cell zeros_low AND3x1 [list A [opcode_bit 2 0] B [opcode_bit 1 0] C [opcode_bit 0 0]] SL]
set remap(3) [add_cell remap_3 AO21x1 [list A1 $zeros_high A2 $zeros_low B [opcode_bit 3 0]] SL]
set remap(2) [add_cell remap_2 OA31x2 [list A1 [opcode_bit 3 0] A2 $any_high A3 $any_low_2 B1 [opcode_bit 2 0]] SL]
set remap(1) [add_cell remap_1 OA31x2 [list A1 [opcode_bit 3 0] A2 $any_high A3 $any_low_1 B1 [opcode_bit 1 0]] SL]
foreach bit {3 2 1} {
  move_loads [dict get $remapped $bit] $remap($bit)
}
set is_clear [add_cell is_clear AND3x1 [list A $zeros_high B $zeros_low C [opcode_bit 3 1]]]

# The edge that pushes a status and clear word: the packet is valid, the hint
# FIFO has room and no hint is pushed. The hint FIFO's entries store bit 62 of
# the hint word, which is low for a hint and high for a status word, so the
# net behind their D input is the complement of hint_push.
set hint_free [add_cell tap_hint_free BUFx2 [list A [buffer_root [pin_net [find_one {u_uncore.u_hint_fifo.entry[0].word_q[48]}] D]]]]
set packet_ready [add_cell packet_ready AND3x1 [list A [literal {u_uncore.u_cfg_fifo.rd_valid_q} 1] \
  B $is_clear C [literal {u_uncore.hint_full_q} 0]]]
set restart [add_cell restart AND2x2 [list A $packet_ready B $hint_free]]
set keep [add_cell keep NAND2x1 [list A $packet_ready B $hint_free]]

# Core reset as the reset synchronizer gives it: its second stage, or the pin
# in test mode. Each restart value is held to 0 in reset. The second stage
# also times the ready outputs, so it takes the smallest tap, and the gate
# behind the tap stands beside it to drive the long wire.
set stage2 [find_one {u_core_reset_sync.reset_stage2}]
set reset_pin [pin_net $stage2 RESETN]
set test_mode [$block findNet test_mode]
set no_bypass [add_cell no_bypass NAND2xp5 [list A $test_mode B $reset_pin]]
set in_reset [add_cell in_reset AND2x2 [list A [literal {u_core_reset_sync.reset_stage2} 0 1 HB1xp67] B $no_bypass]]

# Events of the restart edge. At that edge the packet is 0x08, so no region
# sweep starts, and a push meets a full queue only if no pop frees a place:
# a read-modify-write is running or the link closes at that edge.
set event(violations_q) [add_cell event_violations NOR2x1 [list A $in_reset B [literal {u_train.cnt_valid} 0]]]
set event(train_drops_q) [add_cell event_train_drops AOI211x1 [list A1 [literal {u_train.tw_valid[0]} 0] \
  A2 [literal {u_train.tw_valid[1]} 0] B [literal {u_ssit.sweep_busy_q} 0] C $in_reset]]
set link_held [add_cell link_held OR2x2 [list A [literal {u_region.link_open_prev_q} 0] \
  B [literal {u_uncore.u_core_link.open_q} 1]]]
set no_pop [add_cell no_pop NAND2xp5 [list A [literal {u_region.rmw_q} 0] B $link_held]]
set full_low [add_cell full_low NAND3xp33 [list A [literal {u_region.count_q[1]} 0] \
  B [literal {u_region.count_q[0]} 0] C $no_pop]]
set not_full_drop [add_cell not_full_drop OR2x2 [list A [literal {u_region.count_q[2]} 0] B $full_low]]
set no_drop [add_cell no_drop AND2x2 [list A [literal {u_region.sweep_q} 0] B $not_full_drop]]
set event(queue_drops_q) [add_cell event_queue_drops NOR3x1 [list A [literal {u_train.cnt_valid} 0] \
  B $in_reset C $no_drop]]

# The events start beside their registers, far from the counters, so each
# gets a buffer, which lands halfway.
foreach counter {queue_drops_q train_drops_q violations_q} {
  set event($counter) [add_cell event_buffer_$counter BUFx4 [list A $event($counter)]]
}

# Counter D inputs: bit 0 takes the event at the restart edge, the others 0
foreach counter {queue_drops_q train_drops_q violations_q} {
  set keep_counter [add_cell keep_$counter BUFx4 [list A $keep]]
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [find_one "u_region.${counter}\[$bit\]"]
    set next [pin_net $flop D]
    [$flop findITerm D] disconnect
    if {$bit == 0} {
      set gated [add_cell ${counter}_$bit AO22x1 [list A1 $restart A2 $event($counter) B1 $keep_counter B2 $next] SL]
    } else {
      set gated [add_cell ${counter}_$bit AND2x2 [list A $keep_counter B $next] SL]
    }
    [$flop findITerm D] connect $gated
  }
}
puts "ECO: [llength $new_cells] new cells"

# Placement in filler sites
# Each new cell takes the run of fillers nearest to the pins that it joins,
# searched row by row within a window, and a site left over is filled again.
set dbu [$block getDbUnitsPerMicron]
set window [expr {20 * $dbu}]
set rows {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y fillers} $rows {
  dict set rows $y [lsort -integer -index 0 $fillers]
}

# A tap is placed at the driver of its input, and a counter's gate at the
# counter's D input, where the counter's own path ends.
proc target_of {inst} {
  set xs {}
  set ys {}
  set tap [expr {[string match eco_clear_tap_* [$inst getName]] || [$inst getName] eq "eco_clear_in_reset"}]
  set gate [regexp {^eco_clear_(queue_drops|train_drops|violations)_q_[0-9]+$} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ($tap && [$iterm isOutputSignal])
        || ($gate && ![$iterm isOutputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced] || ($tap && ![$other isOutputSignal])} {
        continue
      }
      lassign [$other getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_in_fillers {inst target} {
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y fillers} $::rows {
    if {abs($y - $ty) > $::window} {
      continue
    }
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fillers $first] x0 x1
      if {abs($x0 - $tx) > $::window} {
        continue
      }
      set end $x1
      set last $first
      while {$end - $x0 < $width && $last + 1 < $count && [lindex $fillers [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $fillers $last 1]
      }
      if {$end - $x0 < $width} {
        continue
      }
      set cost [expr {abs($x0 + $width / 2 - $tx) + abs($y - $ty)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $y $first $last $x0 $end]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free sites for [$inst getName] within the window"
  }
  lassign $best cost y first last x0 end
  set fillers [dict get $::rows $y]
  set orient [[lindex $fillers $first 2] getOrient]
  foreach entry [lrange $fillers $first $last] {
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set ::rows $y [lreplace $fillers $first $last]
  $inst setOrient $orient
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  set gap [expr {$end - $x0 - $width}]
  set site_filler [$::db findMaster FILLERxp5_ASAP7_75t_L]
  set step [$site_filler getWidth]
  for {set x [expr {$x0 + $width}]} {$x < $end} {incr x $step} {
    set fill [odb::dbInst_create $::block $site_filler eco_clear_fill_[incr ::fills]]
    [$fill findITerm VDD] connect [$::block findNet VDD]
    [$fill findITerm VSS] connect [$::block findNet VSS]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
  }
  return [expr {double($cost) / $::dbu}]
}

set fills 0
set unplaced $new_cells
set placement_report [open $out/placement.rpt w]
while {[llength $unplaced] > 0} {
  set progress 0
  foreach inst $unplaced {
    set target [target_of $inst]
    if {$target eq ""} {
      continue
    }
    set distance [place_in_fillers $inst $target]
    set location [$inst getLocation]
    puts $placement_report [format "%-40s %-22s %9.3f %9.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $distance]
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
    set progress 1
  }
  if {!$progress} {
    error "ECO: [llength $unplaced] new cells join no placed cell"
  }
}
close $placement_report
puts "ECO: placed [llength $new_cells] cells and $fills site fillers"

# Timing of the new paths before routing, on estimated wires
estimate_parasitics -placement
set paths $out/paths_placed.rpt
file delete $paths
foreach corner {slow fast} {
  foreach check {max min} {
    set heading [open $paths a]
    puts $heading "# $corner corner, [expr {$check eq "max" ? "setup" : "hold"}]"
    close $heading
    report_checks -corner $corner -path_delay $check -through [get_pins eco_clear_*/Y] -group_path_count 12 \
      -format end >> $paths
    report_checks -corner $corner -path_delay $check -through [get_pins eco_clear_*/Y] -digits 1 >> $paths
  }
}

# Routing
# The changed nets lose their wires and are routed again; every other wire
# stays, and the router moves neighbours only to make way.
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
proc violations {report} {
  set count 0
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $input
  return $count
}
set left -1
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_time_limit 2400
  set count [violations $out/drc.rpt]
  puts "ECO detailed route call $call: $count violations"
  if {$count == 0 || ($left >= 0 && $count > 0.8 * $left)} {
    break
  }
  set left $count
}
set antennas [check_antennas -report_file $out/antenna.rpt]

# Every cell of the start keeps its master, place and orientation; only
# fillers may go.
set end_cells [cell_places]
set changed 0
set removed_fillers 0
dict for {name place} $start_cells {
  if {![dict exists $end_cells $name]} {
    if {[string match FILLER* [lindex $place 0]]} {
      incr removed_fillers
    } else {
      incr changed
    }
  } elseif {[dict get $end_cells $name] ne $place} {
    incr changed
  }
}
if {$changed > 0} {
  error "ECO: $changed cells of the start changed or went"
}

set summary [open $out/summary.rpt w]
puts $summary "cells_added [llength $new_cells]"
puts $summary "fillers_removed $removed_fillers"
puts $summary "fillers_added $fills"
puts $summary "nets_rerouted $rerouted"
puts $summary "nets_added [llength [lsearch -all -glob [lsort -unique [lmap net $touched_nets {$net getName}]] eco_clear_*]]"
puts $summary "router_violations $count"
puts $summary "antenna_violations $antennas"
close $summary
puts "ECO: [llength $new_cells] cells, $removed_fillers fillers taken, $rerouted nets rerouted, $count router violations"

write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/final.v
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
