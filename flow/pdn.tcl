# Power grid of mdp

set previous_stage 2_scan
source flow/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offsets from the core origin, measured to the centre of the first
# (VSS) strap. The chip feeds each rail on a 30 um lattice, with the VSS
# columns half an M7 strap pitch beside the VDD columns, so each M7 strap
# pitch puts a strap of the right rail under every feed point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

proc strap_offset {pitch width origin phase} {
  set centre [expr {$phase + ceil(($origin + $width - $phase) / $pitch) * $pitch}]
  return [expr {$centre - $origin}]
}

set m7_phase [expr {fmod($feed_vss_column, $strap_m7_pitch)}]
if {abs(fmod($feed_vdd_column - $feed_vss_column + 10 * $strap_m7_pitch, $strap_m7_pitch) - $strap_m7_pitch / 2.0) > 0.001} {
  error "feed columns $feed_vdd_column and $feed_vss_column do not both land on M7 straps of pitch $strap_m7_pitch"
}

# The store-set and load-queue SRAMs in the south band draw most of the
# current, and the IR check takes each macro's current at its centre. The
# M6 straps of the two rails sit symmetric about the band's centre line,
# so both rails reach those macros alike.
set band_low {}
set band_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ssit_master} {
    continue
  }
  set box [$inst getBBox]
  lappend band_low [expr {double([$box yMin]) / $dbu}]
  lappend band_high [expr {double([$box yMax]) / $dbu}]
}
set band_centre [expr {([tcl::mathfunc::min {*}$band_low] + [tcl::mathfunc::max {*}$band_high]) / 2.0}]
set m6_phase [expr {fmod($band_centre + $strap_m6_pitch / 4.0, $strap_m6_pitch)}]
foreach {net row offset} [list VSS $feed_vss_row 0.0 VDD $feed_vdd_row [expr {$strap_m6_pitch / 2.0}]] {
  set off_strap [expr {fmod($row - $m6_phase - $offset + 10 * $strap_m6_pitch, $strap_m6_pitch)}]
  if {min($off_strap, $strap_m6_pitch - $off_strap) > 0.001} {
    error "$net feed row $row lands on no $net M6 strap (first strap at [expr {$m6_phase + $offset}], pitch $strap_m6_pitch)"
  }
}

# Pin escape beside the macros
# The core M5 straps join every row's M2 rail through a stack of vias, which
# leaves an M4 pad at each rail. Near a macro's pin edge those pads cut the
# M4 tracks by which its pins leave, and the router then climbs to M6 at the
# pin itself, where the vias of neighbouring pins break the M5 end-of-line
# rules. No core strap is drawn within pin_escape of a pin edge, over the
# rows in front of the signal pins; those rows take their supply along the
# rails from the straps further in. Rows above and below the pins keep their
# straps, since the rows at the die's edge draw their current from them.
set escape_blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set pin_low {}
  set pin_high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pin_low [$pin yMin]
    lappend pin_high [$pin yMax]
  }
  set y0 [expr {double([tcl::mathfunc::min {*}$pin_low]) / $dbu - $pin_escape_margin}]
  set y1 [expr {double([tcl::mathfunc::max {*}$pin_high]) / $dbu + $pin_escape_margin}]
  # The kit's macros have their pins on the west edge; MY and R180 turn
  # them east.
  if {[$inst getOrient] in {MY R180}} {
    set region [list $x1 $y0 [expr {$x1 + $pin_escape}] $y1]
  } else {
    set region [list [expr {$x0 - $pin_escape}] $y0 $x0 $y1]
  }
  lappend escape_blocks [create_obstruction -region $region -layer M5]
}

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width \
  -spacing [expr {$strap_m5_pitch / 2.0 - $strap_m5_width}] -pitch $strap_m5_pitch \
  -offset [strap_offset $strap_m5_pitch $strap_m5_width $core_x0 $strap_m5_phase]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width \
  -spacing [expr {$strap_m6_pitch / 2.0 - $strap_m6_width}] -pitch $strap_m6_pitch \
  -offset [strap_offset $strap_m6_pitch $strap_m6_width $core_y0 $m6_phase]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width \
  -spacing [expr {$strap_m7_pitch / 2.0 - $strap_m7_width}] -pitch $strap_m7_pitch \
  -offset [strap_offset $strap_m7_pitch $strap_m7_width $core_x0 $m7_phase]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 straps are spread to the cut spacing that the
# sign-off deck asks for (V6), which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros
# The core straps stop at the macro halos, so each macro gets M5 straps of its
# own across its M4 supply pins, joined to the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $ssit_master $region_master] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
foreach obstruction $escape_blocks {
  odb::dbObstruction_destroy $obstruction
}

# Added supply metal
# A grade whose settings ask for it gets release 1.2's ECO metal drawn here,
# before placement, so that the router plans around it. Its stacks and M6-M7
# arrays keep every cut as wide as the metal it lands on (flow/supply_metal.tcl).
if {[info exists added_supply_metal] && $added_supply_metal} {
  set tech [ord::get_db_tech]
  set exact_width_vias 1
  source flow/supply_metal.tcl
  source flow/eco_ir_metal.tcl

  # Further straps for the 1.2 GHz grade's power, each where its own IR
  # check at the SRAM views' load found the drop
  # VDD of bank[7] and the load-queue regfiles ran along the one feed-row strap east of x = 133
  m6_strap VDD 10.201 133.0 163.0
  # VDD of bank[0] to bank[2] ran along the one feed-row strap west of x = 62
  m6_strap VDD 10.201 2.0 62.0
  # VSS of bank[3] to bank[7] ran along the one VSS feed-row strap at y = 5.835.
  # The strap leaves out bank[7], whose west pins at x = 146.2 the router did
  # not reach with it there.
  m6_strap VSS 6.451 62.0 145.9
  m6_strap VSS 6.451 154.8 163.0
  # VDD of the bottom rows east of the load-queue channel came down 7.5 um of M5 from y = 9.585
  m6_strap VDD 2.085 184.9 210.0
  join_added_straps

  # A clock buffer in the first row above the south band drew its VSS
  # current 13 um along the rails, because the straps over the band start
  # above that row (own check at the views' load: 2.94% there)
  set band_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ssit_master} {
      set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
    }
  }
  foreach net {VDD VSS} {
    extend_straps_over_halo $net $band_top [to_dbu $macro_halo]
  }

  file mkdir $flow_dir/3_pdn
  write_supply_report $flow_dir/3_pdn/metal.rpt
  puts "added supply metal: [join $added {; }]"
}

# Every macro must have vias onto its M4 supply pins for both nets
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"
            && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "[$inst getName] has no $net via onto its M4 pins"
    }
    lappend macro_vias "[$inst getName] $net $vias"
  }
}
puts "macro supply vias: [join $macro_vias {; }]"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
