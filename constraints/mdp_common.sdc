# Shared by every mode of mdp, after its clocks and case analysis (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist at the typical corner only, so their arcs and checks take
# 10% each way at every corner in place of a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan chains by clock
# Chains 0 to 15 are stitched on clk_core and chain 16 on clk_uncore.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set core_chain_in [get_ports $core_chain_in]
set core_chain_out [get_ports $core_chain_out]
set uncore_chain_in [get_ports {scan_in[16]}]
set uncore_chain_out [get_ports {scan_out[16]}]

# Crossings
source [file join [file dirname [info script]] mdp_crossings.sdc]
