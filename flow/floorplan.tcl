# Floorplan of mdp

set read_constraints 1
source flow/open.tcl
source $flow_dir/size.tcl

# Outline
# The core is a W by W/2 box without its northeast quarter, where the L1 data
# cache tags sit. The die is the core grown by the margin on every side.
set width $core_width
set height $core_height
set leg [expr {$height / 2.0}]
set margin $die_margin
set core_x0 $margin
set core_y0 $margin

set core_outline [list \
  $core_x0 $core_y0 \
  [expr {$core_x0 + $width}] $core_y0 \
  [expr {$core_x0 + $width}] [expr {$core_y0 + $leg}] \
  [expr {$core_x0 + $width / 2.0}] [expr {$core_y0 + $leg}] \
  [expr {$core_x0 + $width / 2.0}] [expr {$core_y0 + $height}] \
  $core_x0 [expr {$core_y0 + $height}]]
set die_outline [list \
  0 0 \
  [expr {$width + 2 * $margin}] 0 \
  [expr {$width + 2 * $margin}] [expr {$leg + 2 * $margin}] \
  [expr {$width / 2.0 + 2 * $margin}] [expr {$leg + 2 * $margin}] \
  [expr {$width / 2.0 + 2 * $margin}] [expr {$height + 2 * $margin}] \
  0 [expr {$height + 2 * $margin}]]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Macros
# Macros are found by master and by the unit that owns them, so a change of
# wrapper depth in the RTL does not move them.
proc macros_of {master scope count} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string first $scope [$inst getName]] == 0} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "found [llength $names] $master under $scope, expected $count"
  }
  set insts {}
  foreach name [lsort -dictionary $names] {
    lappend insts [$block findInst $name]
  }
  return $insts
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macro origins snap to the site grid in x, and in y to 2.16 um, where rows
# and the M4 tracks of the macro pins both line up.
set macro_y_step 2.16
proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}
proc snap_y {y} {
  global macro_y_step
  return [expr {round($y / $macro_y_step) * $macro_y_step}]
}
proc snap_y_down {y} {
  global macro_y_step
  return [expr {floor($y / $macro_y_step + 1e-9) * $macro_y_step}]
}

# Pin edges against the M5 tracks
# Where an M5 track falls inside a regfile pin the router drops its via onto
# the pin, and the via's M4 breaks spacing to the regfile's own supply
# stripes, which start 48 nm inside the macro edge. A regfile unit is
# therefore shifted by whole sites until both pin edges sit at the offsets
# from the M5 tracks that routed clean in the third store-set unit: the track
# 14 nm inside the east pin edge of the MY macro, and 6 nm outside the west
# pin edge of the R0 macro.
set m5_xs [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m5_origin [expr {double([lindex $m5_xs 0]) / $dbu}]
set m5_step [expr {double([lindex $m5_xs 1] - [lindex $m5_xs 0]) / $dbu}]
proc track_offset {x} {
  global m5_origin m5_step
  set offset [expr {fmod($x - $m5_origin, $m5_step)}]
  return [expr {$offset < 0 ? $offset + $m5_step : $offset}]
}

# A unit is two macros mirrored about a channel, pins facing inwards. It
# returns the x of its west macro.
proc place_unit {west east x y {align 0}} {
  global channel_width site_width m5_step
  lassign [master_size $west] macro_width
  set west_x [snap_x $x]
  set east_x [snap_x [expr {$west_x + $macro_width + $channel_width}]]
  if {$align} {
    set found 0
    for {set step 0} {$step < 16} {incr step} {
      set west_x [snap_x [expr {$x + $step * $site_width}]]
      set east_x [snap_x [expr {$west_x + $macro_width + $channel_width}]]
      set east_edge [track_offset [expr {$west_x + $macro_width}]]
      set west_edge [track_offset $east_x]
      if {abs($east_edge - 0.014) < 0.0015 && abs($west_edge - 0.006) < 0.0015} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "no site within 16 of x = $x puts the pin edges of [$west getName] on their track offsets"
    }
  }
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  return $west_x
}

proc unit_width {inst} {
  global channel_width
  lassign [master_size $inst] macro_width
  return [expr {2 * $macro_width + $channel_width}]
}

set ssit [macros_of $ssit_master u_ssit $ssit_count]
set lq_ram [macros_of $lq_ram_master u_lq_ram $lq_ram_count]
set region [macros_of $region_master u_region $region_count]

# Store-set table along the south edge from the west corner, one unit per
# bundle slot pair of banks
set mouths {}
set ssit_width [unit_width [lindex $ssit 0]]
lassign [master_size [lindex $ssit 0]] regfile_width regfile_height
set ssit_y [snap_y [expr {$core_y0 + $macro_halo}]]
set x [expr {$core_x0 + $macro_halo}]
for {set unit 0} {$unit < $ssit_count / 2} {incr unit} {
  set x [place_unit [lindex $ssit [expr {2 * $unit}]] [lindex $ssit [expr {2 * $unit + 1}]] $x $ssit_y 1]
  lappend mouths [list [expr {$x + $regfile_width}] [expr {$ssit_y + $regfile_height}] top]
  set x [expr {$x + $ssit_width + $unit_gap}]
}
set ssit_east [expr {$x - $unit_gap}]

# Load PC and region RAM on the south edge, in line with the store-set
# table. Hung from the notch's lower edge, the unit staggers against the
# store-set table and pinches every horizontal route of the lower leg into
# the gap between the two, so the upper band of the lower leg is kept free of
# macros instead.
set lq_x [expr {$ssit_east + $unit_gap}]
set lq_y $ssit_y
if {$lq_x + [unit_width [lindex $lq_ram 0]] + $macro_halo > $core_x0 + $width} {
  error "the load queue RAM unit does not fit east of the store-set table"
}
set lq_x [place_unit [lindex $lq_ram 0] [lindex $lq_ram 1] $lq_x $lq_y 1]
lappend mouths [list [expr {$lq_x + $regfile_width}] [expr {$lq_y + $regfile_height}] top]

# Region table along the north edge of the west leg, against the notch
set region_width [unit_width [lindex $region 0]]
lassign [master_size [lindex $region 0]] ram_width ram_height
set region_y [snap_y_down [expr {$core_y0 + $height - $macro_halo - $ram_height}]]
set region_east [expr {$core_x0 + $width / 2.0 - $macro_halo}]
set region_west [expr {$region_east - 2 * $region_width - $unit_gap}]
if {$region_west < $core_x0 + $macro_halo} {
  error "the region table does not fit the west leg"
}
for {set unit 0} {$unit < $region_count / 2} {incr unit} {
  set x [expr {$region_west + $unit * ($region_width + $unit_gap)}]
  place_unit [lindex $region [expr {2 * $unit}]] [lindex $region [expr {2 * $unit + 1}]] $x $region_y
  lappend mouths [list [expr {$x + $ram_width}] $region_y bottom]
}

foreach inst [concat $ssit $lq_ram $region] {
  $inst setPlacementStatus FIRM
}

# Channel mouths
# Soft blockages keep global placement from packing the opening of each
# channel, which its read data and the hold buffers must pass.
foreach mouth $mouths {
  lassign $mouth x y side
  set x0 [expr {$x + $macro_halo}]
  set x1 [expr {$x + $channel_width - $macro_halo}]
  if {$side eq "top"} {
    create_blockage -region [list $x0 [expr {$y - $mouth_depth}] $x1 [expr {$y + $macro_halo}]] -soft
  } else {
    create_blockage -region [list $x0 [expr {$y - $macro_halo}] $x1 [expr {$y + $mouth_depth}]] -soft
  }
}

# Pins
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^([A-Za-z_0-9]+)(\[(\d+)\])?$} $name -> base - index] && $base eq $pattern} {
      lappend names [list $name [expr {$index eq "" ? 0 : $index}]]
    }
  }
  if {$names eq {}} {
    error "no port named $pattern"
  }
  set bits {}
  foreach entry [lsort -integer -index 1 $names] {
    lappend bits [lindex $entry 0]
  }
  return $bits
}

proc bits_of {ports} {
  set bits {}
  foreach port $ports {
    set bits [concat $bits [port_bits $port]]
  }
  return $bits
}

# Spread the ports over one edge between two points, in the order given
proc place_edge {ports layer x0 y0 x1 y1} {
  set bits [bits_of $ports]
  set count [llength $bits]
  set step [expr {$count > 1 ? 1.0 / ($count - 1) : 0.0}]
  set index 0
  foreach bit $bits {
    set x [expr {$x0 + ($x1 - $x0) * $index * $step}]
    set y [expr {$y0 + ($y1 - $y0) * $index * $step}]
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set clear $pin_corner_clearance

# West edge, north to south: test pins, then issue and predictions beside
# the rows above the store-set table
set west_low [expr {$ssit_y + $regfile_height + $macro_halo + $clear}]
place_edge {scan_en test_mode scan_in scan_out} $west_pin_layer \
  0 [expr {$die_height - $clear}] 0 [expr {$die_height - $clear - 8.0}]
place_edge {iss_ld_valid iss_ld_pc iss_ld_seq iss_st_valid iss_st_pc iss_st_seq iss_region iss_ready iss_ld_ready \
            prd_ld_valid prd_ld_wait prd_ld_store_seq prd_st_valid prd_st_ssid} $west_pin_layer \
  0 [expr {$die_height - $clear - 10.0}] 0 $west_low

# South edge: load addresses under the west part of the load queue, store
# addresses under its east part, each in proportion to its width
set load_ports {lda_valid lda_seq lda_addr lda_mask}
set store_ports {sta_valid sta_seq sta_addr sta_mask sta_pc sta_ssid}
set load_bits [llength [bits_of $load_ports]]
set store_bits [llength [bits_of $store_ports]]
set lq_west [expr {$ssit_east + $macro_halo}]
set split [expr {$lq_west + ($die_width - $clear - $lq_west) * $load_bits / double($load_bits + $store_bits)}]
place_edge $load_ports $south_pin_layer $lq_west 0 [expr {$split - 1.0}] 0
place_edge $store_ports $south_pin_layer [expr {$split + 1.0}] 0 [expr {$die_width - $clear}] 0

# Core clock and reset enter through the store-set channel nearest the
# middle of the south edge.
set middle [expr {$die_width / 2.0}]
set best ""
foreach mouth [lrange $mouths 0 [expr {$ssit_count / 2 - 1}]] {
  set centre [expr {[lindex $mouth 0] + $channel_width / 2.0}]
  if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
    set best $centre
  }
}
place_pin -pin_name clk_core -layer $south_pin_layer -location [list [expr {$best - 0.48}] 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $south_pin_layer -location [list [expr {$best + 0.48}] 0] -force_to_die_boundary

# East edge of the lower leg: rollback and commit
place_edge {rbk_valid rbk_load_seq rbk_store_seq cmt_commit_valid cmt_commit_seq cmt_flush_valid cmt_flush_seq} \
  $east_pin_layer $die_width [expr {$margin + $leg - $clear}] $die_width [expr {$margin + $clear}]

# North edge of the west leg: uncore clock, reset and link, over the
# northwest corner and the first region unit. rst_uncore_n stands between
# the two outputs that it gates, since that path has only the 92 ps left
# by the 845 ps output budget under the 937 ps bound.
set north_east [expr {$region_west + $region_width}]
place_edge {clk_uncore unc_cfg_valid unc_cfg_data unc_cfg_ready rst_uncore_n unc_hint_valid unc_hint_ready unc_hint_data} \
  $north_pin_layer [expr {$margin + $clear}] $die_height $north_east $die_height

# Taps and endcaps
# Rows are cut around the macros by the halo, and the taps stand at most
# tap_distance apart.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage
