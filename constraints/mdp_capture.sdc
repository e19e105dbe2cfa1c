# mdp in scan capture

# Clocks
# The tester drives both clocks at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_uncore -period 10000 [get_ports clk_uncore]

# Capture: the flops take their functional inputs while the reset synchronizers
# still pass their pins through, so the tester controls every reset.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mdp_test.sdc]
