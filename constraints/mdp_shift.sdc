# mdp in scan shift

# Clocks
# The tester drives both clocks at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_uncore -period 10000 [get_ports clk_uncore]

# Shift: every scan flop takes its scan input, every clock gate is open and the
# reset synchronizers pass their pins through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mdp_test.sdc]
