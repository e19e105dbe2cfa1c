# Clocks of the small top around mdp (times in ps)

create_clock -name clk_core -period 937.2 [get_ports clk_core]
create_clock -name clk_uncore -period 1876 [get_ports clk_uncore]
set_propagated_clock [all_clocks]

# Ports of the top, registered at once
set_input_delay 0 -clock clk_core [get_ports {iss_ld_valid_in sta_valid_in}]
set_input_delay 0 -clock clk_uncore [get_ports unc_cfg_valid_in]
set_output_delay 0 -clock clk_core [get_ports {prd_ld_valid_out rbk_valid_out}]
set_output_delay 0 -clock clk_uncore [get_ports unc_hint_valid_out]
