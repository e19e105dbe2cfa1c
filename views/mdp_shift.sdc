# mdp in shift mode, stand-alone constraints of the final layout (times in ps, loads in fF)
# Written by flow/views_sdc.tcl from mdp_shift.sdc and the files it sources; do not edit.
# Port budgets count from the register clock pin nearest the mean arrival of the
# built tree (-reference_pin), which the sign-off helper chooses for this layout.

# Clocks
# The tester drives both clocks at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_uncore -period 10000 [get_ports clk_uncore]

# Shift: every scan flop takes its scan input, every clock gate is open and the
# reset synchronizers pass their pins through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Every crossing is bounded by one core period of wire and logic, without the
# clock trees, and has no hold check. The clocks are asynchronous, so the
# timer's edge pairing would be meaningless here. Test modes keep the same bound
# because the tester captures one domain at a time.
# Gray pointers, link flags and the other domain's reset into the first stages of the
# two-flop synchronizers, sorted by the clock that samples them. Only the foreign
# signal is excepted, so a first stage keeps its own domain's paths.
# The bound starts at the other domain's registers only. In the scan modes a
# reset pin passes the bypass into the other domain's reset synchronizer as a
# tester input with its own 3 ns budget, which no 937 ps bound could hold.
set_max_delay 937 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_pins {u_uncore.u_cfg_fifo.u_rd_gray_sync.sync_stage1[0]$_DFF_P_/D u_uncore.u_cfg_fifo.u_rd_gray_sync.sync_stage1[1]$_DFF_P_/D u_uncore.u_cfg_fifo.u_rd_gray_sync.sync_stage1[2]$_DFF_P_/D u_uncore.u_cfg_fifo.u_rd_gray_sync.sync_stage1[3]$_DFF_P_/D u_uncore.u_hint_fifo.u_wr_gray_sync.sync_stage1[0]$_DFF_P_/D u_uncore.u_hint_fifo.u_wr_gray_sync.sync_stage1[1]$_DFF_P_/D u_uncore.u_hint_fifo.u_wr_gray_sync.sync_stage1[2]$_DFF_P_/D u_uncore.u_hint_fifo.u_wr_gray_sync.sync_stage1[3]$_DFF_P_/D u_uncore.u_uncore_link.u_peer_open_sync.sync_stage1$_DFF_P_/D u_uncore.u_uncore_link.u_peer_rst_sync.sync_stage1$_DFF_P_/D u_uncore.u_uncore_link.u_peer_up_sync.sync_stage1$_DFF_P_/D}]
set_max_delay 937 -ignore_clock_latency -from [all_registers -clock clk_uncore] -to [get_pins {u_uncore.u_cfg_fifo.u_wr_gray_sync.sync_stage1[0]$_DFF_P_/D u_uncore.u_cfg_fifo.u_wr_gray_sync.sync_stage1[1]$_DFF_P_/D u_uncore.u_cfg_fifo.u_wr_gray_sync.sync_stage1[2]$_DFF_P_/D u_uncore.u_cfg_fifo.u_wr_gray_sync.sync_stage1[3]$_DFF_P_/D u_uncore.u_core_link.u_peer_open_sync.sync_stage1$_DFF_P_/D u_uncore.u_core_link.u_peer_rst_sync.sync_stage1$_DFF_P_/D u_uncore.u_core_link.u_peer_up_sync.sync_stage1$_DFF_P_/D u_uncore.u_hint_fifo.u_rd_gray_sync.sync_stage1[0]$_DFF_P_/D u_uncore.u_hint_fifo.u_rd_gray_sync.sync_stage1[1]$_DFF_P_/D u_uncore.u_hint_fifo.u_rd_gray_sync.sync_stage1[2]$_DFF_P_/D u_uncore.u_hint_fifo.u_rd_gray_sync.sync_stage1[3]$_DFF_P_/D}]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_pins {u_uncore.u_cfg_fifo.u_rd_gray_sync.sync_stage1[0]$_DFF_P_/D u_uncore.u_cfg_fifo.u_rd_gray_sync.sync_stage1[1]$_DFF_P_/D u_uncore.u_cfg_fifo.u_rd_gray_sync.sync_stage1[2]$_DFF_P_/D u_uncore.u_cfg_fifo.u_rd_gray_sync.sync_stage1[3]$_DFF_P_/D u_uncore.u_hint_fifo.u_wr_gray_sync.sync_stage1[0]$_DFF_P_/D u_uncore.u_hint_fifo.u_wr_gray_sync.sync_stage1[1]$_DFF_P_/D u_uncore.u_hint_fifo.u_wr_gray_sync.sync_stage1[2]$_DFF_P_/D u_uncore.u_hint_fifo.u_wr_gray_sync.sync_stage1[3]$_DFF_P_/D u_uncore.u_uncore_link.u_peer_open_sync.sync_stage1$_DFF_P_/D u_uncore.u_uncore_link.u_peer_rst_sync.sync_stage1$_DFF_P_/D u_uncore.u_uncore_link.u_peer_up_sync.sync_stage1$_DFF_P_/D}]
set_false_path -hold -from [all_registers -clock clk_uncore] -to [get_pins {u_uncore.u_cfg_fifo.u_wr_gray_sync.sync_stage1[0]$_DFF_P_/D u_uncore.u_cfg_fifo.u_wr_gray_sync.sync_stage1[1]$_DFF_P_/D u_uncore.u_cfg_fifo.u_wr_gray_sync.sync_stage1[2]$_DFF_P_/D u_uncore.u_cfg_fifo.u_wr_gray_sync.sync_stage1[3]$_DFF_P_/D u_uncore.u_core_link.u_peer_open_sync.sync_stage1$_DFF_P_/D u_uncore.u_core_link.u_peer_rst_sync.sync_stage1$_DFF_P_/D u_uncore.u_core_link.u_peer_up_sync.sync_stage1$_DFF_P_/D u_uncore.u_hint_fifo.u_rd_gray_sync.sync_stage1[0]$_DFF_P_/D u_uncore.u_hint_fifo.u_rd_gray_sync.sync_stage1[1]$_DFF_P_/D u_uncore.u_hint_fifo.u_rd_gray_sync.sync_stage1[2]$_DFF_P_/D u_uncore.u_hint_fifo.u_rd_gray_sync.sync_stage1[3]$_DFF_P_/D}]

# FIFO words, read in the other domain once the synchronized write pointer
# shows them, so a word has been still for at least two reader edges.
set_max_delay 937 -ignore_clock_latency -from [get_cells u_uncore.u_hint_fifo.entry*.word_q*] -to [get_clocks clk_uncore]
set_max_delay 937 -ignore_clock_latency -from [get_cells u_uncore.u_cfg_fifo.entry*.word_q*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_uncore.u_hint_fifo.entry*.word_q*] -to [get_clocks clk_uncore]
set_false_path -hold -from [get_cells u_uncore.u_cfg_fifo.entry*.word_q*] -to [get_clocks clk_core]

# Resets
# With test_mode high the reset synchronizers pass the pins through, so each
# reset drives the synchronous resets of its domain's flops and the tester
# sets it between captures like any other input, on its own domain's clock.
set_input_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -max 3000 [get_ports rst_core_n]
set_input_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -max 3000 [get_ports rst_uncore_n]
set_input_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -min 0 [get_ports rst_uncore_n]

# Core side
set_input_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -max 3000 [get_ports {iss_ld_valid* iss_ld_pc* iss_ld_seq* iss_st_valid* iss_st_pc* iss_st_seq* iss_region* lda_valid* lda_seq* lda_addr* lda_mask* sta_valid* sta_seq* sta_addr* sta_mask* sta_pc* sta_ssid* cmt_commit_valid cmt_commit_seq* cmt_flush_valid cmt_flush_seq*}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -min 0 [get_ports {iss_ld_valid* iss_ld_pc* iss_ld_seq* iss_st_valid* iss_st_pc* iss_st_seq* iss_region* lda_valid* lda_seq* lda_addr* lda_mask* sta_valid* sta_seq* sta_addr* sta_mask* sta_pc* sta_ssid* cmt_commit_valid cmt_commit_seq* cmt_flush_valid cmt_flush_seq*}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -max 3000 [get_ports {iss_ready iss_ld_ready prd_ld_valid* prd_ld_wait* prd_ld_store_seq* prd_st_valid* prd_st_ssid* rbk_valid rbk_load_seq* rbk_store_seq*}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -min 0 [get_ports {iss_ready iss_ld_ready prd_ld_valid* prd_ld_wait* prd_ld_store_seq* prd_st_valid* prd_st_ssid* rbk_valid rbk_load_seq* rbk_store_seq*}]

# Uncore link
set_input_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -max 3000 [get_ports {unc_hint_ready unc_cfg_valid unc_cfg_data*}]
set_input_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -min 0 [get_ports {unc_hint_ready unc_cfg_valid unc_cfg_data*}]
set_output_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -max 3000 [get_ports {unc_hint_valid unc_hint_data* unc_cfg_ready}]
set_output_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -min 0 [get_ports {unc_hint_valid unc_hint_data* unc_cfg_ready}]

# Scan chains
set_input_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -max 3000 [get_ports {{scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_in[8]} {scan_in[9]} {scan_in[10]} {scan_in[11]} {scan_in[12]} {scan_in[13]} {scan_in[14]} {scan_in[15]}}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -min 0 [get_ports {{scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_in[8]} {scan_in[9]} {scan_in[10]} {scan_in[11]} {scan_in[12]} {scan_in[13]} {scan_in[14]} {scan_in[15]}}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -max 3000 [get_ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]} {scan_out[8]} {scan_out[9]} {scan_out[10]} {scan_out[11]} {scan_out[12]} {scan_out[13]} {scan_out[14]} {scan_out[15]}}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_lq.entry[38].u_entry.word_q[25]$_DFFE_PP_/CLK}] -min 0 [get_ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]} {scan_out[8]} {scan_out[9]} {scan_out[10]} {scan_out[11]} {scan_out[12]} {scan_out[13]} {scan_out[14]} {scan_out[15]}}]
set_input_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -max 3000 [get_ports {scan_in[16]}]
set_input_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[16]}]
set_output_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -max 3000 [get_ports {scan_out[16]}]
set_output_delay -clock clk_uncore -reference_pin [get_pins {u_uncore.u_hint_fifo.rd_data[39]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[16]}]

# Clocks of the built tree
set_propagated_clock [get_clocks {clk_core clk_uncore}]
