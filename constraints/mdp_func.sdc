# mdp in mission mode

source [file join [file dirname [info script]] mdp_grade.sdc]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_uncore -period 1876 [get_ports clk_uncore]

# Scan is idle in mission mode: the chains and the reset bypass are held off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mdp_common.sdc]

set core [at_mean_arrival clk_core]
set uncore [at_mean_arrival clk_uncore]

# Resets
# Each reset pin is asserted asynchronously. It clears its own domain's reset
# synchronizer and forces that side's ready and valid outputs low. It gets one
# core period of wire and logic in place of a port budget, and no removal or
# hold check.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_uncore_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_uncore_n}]

# Issue port
set issue [get_ports {iss_ld_valid* iss_ld_pc* iss_ld_seq* iss_st_valid* iss_st_pc* iss_st_seq* iss_region*}]
set_input_delay {*}$core -max $core_input_budget $issue
set_input_delay {*}$core -min 0 $issue
set_output_delay {*}$core -max $core_output_budget [get_ports {iss_ready iss_ld_ready}]
set_output_delay {*}$core -min 0 [get_ports {iss_ready iss_ld_ready}]

# Predictions
set predictions [get_ports {prd_ld_valid* prd_ld_wait* prd_ld_store_seq* prd_st_valid* prd_st_ssid*}]
set_output_delay {*}$core -max $core_output_budget $predictions
set_output_delay {*}$core -min 0 $predictions

# Load addresses
set load_address [get_ports {lda_valid* lda_seq* lda_addr* lda_mask*}]
set_input_delay {*}$core -max $core_input_budget $load_address
set_input_delay {*}$core -min 0 $load_address

# Store addresses, from the far side of the notch
set store_address [get_ports {sta_valid* sta_seq* sta_addr* sta_mask* sta_pc* sta_ssid*}]
set_input_delay {*}$core -max $store_input_budget $store_address
set_input_delay {*}$core -min 0 $store_address

# Rollback
set rollback [get_ports {rbk_valid rbk_load_seq* rbk_store_seq*}]
set_output_delay {*}$core -max $rollback_output_budget $rollback
set_output_delay {*}$core -min 0 $rollback

# Commit and flush
set commit [get_ports {cmt_commit_valid cmt_commit_seq* cmt_flush_valid cmt_flush_seq*}]
set_input_delay {*}$core -max $core_input_budget $commit
set_input_delay {*}$core -min 0 $commit

# Uncore link
set link_in [get_ports {unc_hint_ready unc_cfg_valid unc_cfg_data*}]
set link_out [get_ports {unc_hint_valid unc_hint_data* unc_cfg_ready}]
set_input_delay {*}$uncore -max 845 $link_in
set_input_delay {*}$uncore -min 0 $link_in
set_output_delay {*}$uncore -max 845 $link_out
set_output_delay {*}$uncore -min 0 $link_out

# Scan chains
# With scan_en low the chains carry nothing, and their ports keep the budget of
# the other core pins on the clock of their own chain.
set_input_delay {*}$core -max $core_input_budget $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max $core_output_budget $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$uncore -max 375 $uncore_chain_in
set_input_delay {*}$uncore -min 0 $uncore_chain_in
set_output_delay {*}$uncore -max 375 $uncore_chain_out
set_output_delay {*}$uncore -min 0 $uncore_chain_out
