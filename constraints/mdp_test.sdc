# Shared by the shift and capture modes, after their clocks and case analysis

source [file join [file dirname [info script]] mdp_common.sdc]

set core [at_mean_arrival clk_core]
set uncore [at_mean_arrival clk_uncore]

# Resets
# With test_mode high the reset synchronizers pass the pins through, so each
# reset drives the synchronous resets of its domain's flops and the tester
# sets it between captures like any other input, on its own domain's clock.
set_input_delay {*}$core -max 3000 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$uncore -max 3000 [get_ports rst_uncore_n]
set_input_delay {*}$uncore -min 0 [get_ports rst_uncore_n]

# Core side
set core_in [get_ports {iss_ld_valid* iss_ld_pc* iss_ld_seq* iss_st_valid* iss_st_pc* iss_st_seq* iss_region*
  lda_valid* lda_seq* lda_addr* lda_mask* sta_valid* sta_seq* sta_addr* sta_mask* sta_pc* sta_ssid*
  cmt_commit_valid cmt_commit_seq* cmt_flush_valid cmt_flush_seq*}]
set core_out [get_ports {iss_ready iss_ld_ready prd_ld_valid* prd_ld_wait* prd_ld_store_seq* prd_st_valid* prd_st_ssid*
  rbk_valid rbk_load_seq* rbk_store_seq*}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Uncore link
set link_in [get_ports {unc_hint_ready unc_cfg_valid unc_cfg_data*}]
set link_out [get_ports {unc_hint_valid unc_hint_data* unc_cfg_ready}]
set_input_delay {*}$uncore -max 3000 $link_in
set_input_delay {*}$uncore -min 0 $link_in
set_output_delay {*}$uncore -max 3000 $link_out
set_output_delay {*}$uncore -min 0 $link_out

# Scan chains
set_input_delay {*}$core -max 3000 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 3000 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$uncore -max 3000 $uncore_chain_in
set_input_delay {*}$uncore -min 0 $uncore_chain_in
set_output_delay {*}$uncore -max 3000 $uncore_chain_out
set_output_delay {*}$uncore -min 0 $uncore_chain_out
