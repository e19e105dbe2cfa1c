# Scan flops in place of the plain flops

set previous_stage 1_floorplan
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins with the same drive; SDFH has QN only, as the plain flops do
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set reset_sync_masters {DFFASRHQNx1_ASAP7_75t_L}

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

# Clocks of the flops in the fan-in cone of a data pin, through at most six
# levels of gates; buffers and inverters count as no level. A large cone is
# no synchronizer input and gives "many".
proc cone_clocks {iterm} {
  set clocks {}
  set frontier [list $iterm]
  set visited 0
  set level 0
  while {$level < 6 && $frontier ne {}} {
    set next {}
    set passed {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          return many
        }
        if {[$master isSequential]} {
          lappend clocks [clock_root [$inst findITerm CLK]]
          continue
        }
        if {[incr visited] > 64} {
          return many
        }
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} {
            continue
          }
          if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend passed $input
          } else {
            lappend next $input
          }
        }
      }
    }
    if {$passed ne {}} {
      set frontier [concat $passed $next]
      continue
    }
    set frontier $next
    incr level
  }
  return [lsort -unique $clocks]
}

# Scan enable and the low tie for scan inputs until the chains are stitched
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $tie_net

# Classify every flop before touching any
set swaps {}
set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  if {[lsearch -exact $reset_sync_masters $master] >= 0} {
    lappend kept [list [$inst getName] reset_synchronizer]
    continue
  }
  if {![dict exists $scan_twin $master]} {
    lappend unknown "[$inst getName] ($master)"
    continue
  }
  # A first stage samples flops of another clock only
  set own [clock_root [$inst findITerm CLK]]
  set sources [cone_clocks [$inst findITerm D]]
  if {$sources ne "many" && $sources ne {} && $own ne "" && [lsearch -exact $sources $own] < 0} {
    lappend kept [list [$inst getName] "synchronizer_first_stage [join $sources ,]>$own"]
    continue
  }
  lappend swaps $inst
}
if {$unknown ne {}} {
  error "flops without a scan twin: [join [lrange $unknown 0 9] {, }]"
}

# Swap by a new instance of the same name, since the masters differ in pins
foreach inst $swaps {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set scan [odb::dbInst_create $block $twin "$name.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en_net
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan rename $name
}

# The tie net is replaced by the chains, so repair leaves it alone.
set_dont_touch [get_nets scan_si_low]

set report [open $flow_dir/nonscan.txt w]
foreach entry [lsort -index 0 $kept] {
  puts $report [join $entry "\t"]
}
close $report
puts "scan swap: [llength $swaps] flops swapped, [llength $kept] kept without scan"
foreach entry $kept {
  puts "  [join $entry {  }]"
}

save_stage
