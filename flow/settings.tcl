# Layout settings of mdp, by stage

# Sizing
set target_utilization 0.58
# Core width at RTL freeze, which fixed the outline at 58% starting
# utilization; later RTL changes keep it
set frozen_core_width 250.56
set macro_area 5618
set row_height 0.270
set site_width 0.054
set die_margin 1.08
set tap_distance 25

# Macros
set macro_halo 2.0
set channel_width 18.0
set unit_gap 4.0
set mouth_depth 3.0
set ssit_master fakeregfile_128x64
set ssit_count 8
set lq_ram_master fakeregfile_128x64
set lq_ram_count 2
set region_master fakeram_256x64
set region_count 4

# Pins
set west_pin_layer M4
set east_pin_layer M4
set south_pin_layer M5
set north_pin_layer M5
set pin_corner_clearance 2.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M5
set max_clock_layer M6
# Span of a leaf cluster of the clock tree, in um. Unbounded, the tree of
# release 1.5 joined two registers of one load-queue entry 78 um apart under
# one leaf buffer; the router took each arm up and down M5 and M6 some twenty
# times, and the far register's clock slew read 68 ps at the typical corner,
# over sign-off's 60 ps. Its other leaf nets of over 40 um read at most 43 ps.
set cluster_max_diameter 40
# Share of each layer's tracks that global routing leaves to detailed routing
set route_layer_adjustment 0.25

# Power grid
set strap_m5_width 0.216
set strap_m5_pitch 5.4
set strap_m5_phase 2.7
set strap_m6_width 0.544
set strap_m6_pitch 7.5
set strap_m7_width 0.544
set strap_m7_pitch 6.0
set macro_strap_width 0.6
set macro_strap_pitch 2.0
set macro_strap_offset 0.5
# Release 1.2's supply metal where the static drop built up at the SRAM
# views' load, drawn on the routed layout (flow/metal.tcl). Without it the
# layout of the age-group select reads 3.24% and 3.27% there in the own
# check. Drawn by the grid script before placement, as the 1.2 GHz grade
# does, it left 600 to 700 router markers in the column over the store-set
# regfile u_ssit.bank[6], at x = 120 to 130 um.
set routed_supply_metal 1

# Supply feed lattice of the chip on M7, from the die origin
# Each point stands where an M7 and an M6 strap of its own rail cross, so its
# current leaves through the first V6 array four ways. The rows follow the M6
# straps, which sit symmetric about the south band of SRAMs (flow/pdn.tcl).
set feed_pitch 30.0
set feed_vdd_column 7.5
set feed_vdd_row 9.585
set feed_vss_column 10.5
set feed_vss_row 5.835
set pin_escape 5.0
set pin_escape_margin 1.0

# Placement
set place_density 0.68
