# Scan chains stitched by location, sourced by the placement stage after the
# first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a pin: the port reached back through clock gates, buffers
# and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock
set core_flops {}
set uncore_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set branch [[$inst findITerm CLK] getNet]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {$branch eq "NULL" ? "" : [$branch getName]}]]
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk_core { lappend core_flops $entry }
    clk_uncore { lappend uncore_flops $entry }
    default { error "scan flop [$inst getName] has no clock root on a clock port (found '$root')" }
  }
}

# Equal groups by recursive bisection, each cut across the longer side of
# the group's box
proc bisect {entries parts} {
  if {$parts == 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  set low_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $entries]) * $low_parts / $parts))}]
  return [concat [bisect [lrange $sorted 0 $cut-1] $low_parts] \
                 [bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Order within a group: horizontal strips, walked east and west in turn
proc serpentine {entries} {
  global dbu
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu) *
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu)}]
  set strip [expr {max(2.16 * $dbu, sqrt($area / [llength $entries]) * 2.0)}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set strips [dict create]
  foreach entry $entries {
    dict lappend strips [expr {int(([lindex $entry 2] - $y0) / $strip)}] $entry
  }
  set order {}
  set east 1
  foreach index [lsort -integer [dict keys $strips]] {
    set row [lsort -integer -index 1 [dict get $strips $index]]
    if {!$east} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set east [expr {!$east}]
  }
  return $order
}

# Order within a chain: the flops of one clock branch (a clock gate or the
# ungated root) stay together, so that each shift path joins two flops of
# the same subtree. Paths between subtrees carry the skew of the gated
# branches and would each need hold buffers.
proc chain_order {entries} {
  set branches [dict create]
  foreach entry $entries {
    dict lappend branches [lindex $entry 3] $entry
  }
  set centres {}
  dict for {branch members} $branches {
    set xs [lmap entry $members {lindex $entry 1}]
    set ys [lmap entry $members {lindex $entry 2}]
    lappend centres [list $branch [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  foreach centre [serpentine $centres] {
    set order [concat $order [serpentine [dict get $branches [lindex $centre 0]]]]
  }
  return $order
}

set core_chain_count 16
set chains [bisect $core_flops $core_chain_count]
lappend chains $uncore_flops

# Nets
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# The tie that held every scan input until now goes, with the ties that the
# RTL put on the scan outputs.
set tie_net [$block findNet scan_si_low]
unset_dont_touch [get_nets scan_si_low]
set tie_tree {}
set frontier [list $tie_net]
for {set chain 0} {$chain <= $core_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    lappend frontier $net
    $bterm disconnect
  }
}
while {$frontier ne {}} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $tie_tree $inst] >= 0} {
      continue
    }
    if {[$iterm isOutputSignal] && [regexp {^TIE} $master]} {
      lappend tie_tree $inst
    } elseif {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} $master]} {
      # A buffer that drove a scan output from its tie is walked back to the
      # tie, so that neither stays behind on a net named after the port.
      lappend tie_tree $inst
      set in [[$inst findITerm A] getNet]
      if {$in ne "NULL"} {
        lappend frontier $in
      }
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      lappend tie_tree $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend frontier $out
      }
    }
  }
}

# Stitch: scan_in to SI of the first flop, QN to SI along the chain, and the
# last QN to scan_out
file mkdir $flow_dir/scan
set lengths {}
for {set chain 0} {$chain <= $core_chain_count} {incr chain} {
  set entries [chain_order [lindex $chains $chain]]
  set clock [expr {$chain < $core_chain_count ? "clk_core" : "clk_uncore"}]
  set previous [port_net "scan_in\[$chain\]"]
  set file [open [format "%s/scan/chain_%02d.txt" $flow_dir $chain] w]
  puts $file "# chain $chain on $clock, [llength $entries] flops from scan_in\[$chain\] to scan_out\[$chain\]; each flop passes its SI inverted to QN"
  foreach entry $entries {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    puts $file [$inst getName]
  }
  close $file
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  lappend lengths [llength $entries]
}

# Ties and the buffers behind them, once they drive nothing
proc dead_output {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst $tie_tree {
    if {![dead_output $inst]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    set tie_tree [lsearch -all -inline -not -exact $tie_tree $inst]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
puts "scan stitch: removed $removed tie cells and buffers that drove only the old scan inputs and outputs"

puts "scan chains: [llength $core_flops] flops on clk_core in $core_chain_count chains of [join [lrange $lengths 0 end-1] { }],\
  [llength $uncore_flops] on clk_uncore"
