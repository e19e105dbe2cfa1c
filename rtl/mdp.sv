// Buteo-MDP: memory-dependence predictor and load-queue alias checker.
//
// The prediction side (issue, store-set and last-store tables) answers each
// bundle five edges after it is taken, and the checker side (load queue,
// violation select, training) answers each store address five edges after it
// arrives. The region table and the uncore link run behind the checker. Each
// reset pin gets its own synchronizer, and the core-domain units all reset
// from core_rst_n.

module mdp #(
  parameter int LQ_DEPTH = 72
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_uncore,
  input  logic        rst_uncore_n,

  input  logic [1:0]  iss_ld_valid,
  input  logic [95:0] iss_ld_pc,
  input  logic [19:0] iss_ld_seq,
  input  logic [1:0]  iss_st_valid,
  input  logic [95:0] iss_st_pc,
  input  logic [19:0] iss_st_seq,
  input  logic [9:0]  iss_region,
  output logic        iss_ready,
  output logic        iss_ld_ready,

  output logic [1:0]  prd_ld_valid,
  output logic [1:0]  prd_ld_wait,
  output logic [19:0] prd_ld_store_seq,
  output logic [1:0]  prd_st_valid,
  output logic [15:0] prd_st_ssid,

  input  logic [1:0]  lda_valid,
  input  logic [19:0] lda_seq,
  input  logic [87:0] lda_addr,
  input  logic [15:0] lda_mask,

  input  logic [1:0]  sta_valid,
  input  logic [19:0] sta_seq,
  input  logic [87:0] sta_addr,
  input  logic [15:0] sta_mask,
  input  logic [95:0] sta_pc,
  input  logic [15:0] sta_ssid,

  output logic        rbk_valid,
  output logic [9:0]  rbk_load_seq,
  output logic [9:0]  rbk_store_seq,

  input  logic        cmt_commit_valid,
  input  logic [9:0]  cmt_commit_seq,
  input  logic        cmt_flush_valid,
  input  logic [9:0]  cmt_flush_seq,

  output logic        unc_hint_valid,
  input  logic        unc_hint_ready,
  output logic [63:0] unc_hint_data,
  input  logic        unc_cfg_valid,
  output logic        unc_cfg_ready,
  input  logic [63:0] unc_cfg_data,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic uncore_rst_n;

  mdp_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  mdp_reset_sync u_uncore_reset_sync (
    .clk        (clk_uncore),
    .rst_n      (rst_uncore_n),
    .test_mode  (test_mode),
    .rst_sync_n (uncore_rst_n)
  );

  // Scan chains are stitched after placement, so the outputs stay low here
  assign scan_out = '0;

  // Issue stage
  logic        p0_valid;
  logic [1:0]  p0_ld_valid;
  logic [95:0] p0_ld_pc;
  logic [19:0] p0_ld_seq;
  logic [1:0]  p0_st_valid;
  logic [95:0] p0_st_pc;
  logic [19:0] p0_st_seq;
  logic [9:0]  p0_region;
  logic [6:0]  lq_removed;
  logic        ssit_init_busy;
  logic        region_init_busy;

  mdp_issue #(
    .LQ_DEPTH (LQ_DEPTH)
  ) u_issue (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .iss_ld_valid     (iss_ld_valid),
    .iss_ld_pc        (iss_ld_pc),
    .iss_ld_seq       (iss_ld_seq),
    .iss_st_valid     (iss_st_valid),
    .iss_st_pc        (iss_st_pc),
    .iss_st_seq       (iss_st_seq),
    .iss_region       (iss_region),
    .iss_ready        (iss_ready),
    .iss_ld_ready     (iss_ld_ready),
    .p0_valid         (p0_valid),
    .p0_ld_valid      (p0_ld_valid),
    .p0_ld_pc         (p0_ld_pc),
    .p0_ld_seq        (p0_ld_seq),
    .p0_st_valid      (p0_st_valid),
    .p0_st_pc         (p0_st_pc),
    .p0_st_seq        (p0_st_seq),
    .p0_region        (p0_region),
    .lq_removed       (lq_removed),
    .ssit_init_busy   (ssit_init_busy),
    .region_init_busy (region_init_busy)
  );

  // Prediction pipeline
  logic [3:0]  lk_valid;
  logic [43:0] lk_hash;
  logic [31:0] lk_entry;
  logic [1:0]  p1_ld_valid;
  logic [19:0] p1_ld_seq;
  logic [95:0] p1_ld_pc;
  logic [9:0]  p1_region;
  logic [19:0] p2_ld_seq;
  logic [15:0] p2_ld_ssid;
  logic [1:0]  p2_st_valid;
  logic [19:0] p2_st_seq;
  logic [15:0] p2_st_ssid;
  logic [1:0]  lf_ld_table_valid;
  logic [19:0] lf_ld_table_tag;
  logic [3:0]  lf_ld_store_hit;
  logic        cmt_commit_valid_q;
  logic [9:0]  cmt_commit_seq_q;
  logic        cmt_flush_valid_q;
  logic [9:0]  cmt_flush_seq_q;
  logic        cfg_predict_en;

  mdp_predict u_predict (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .p0_valid          (p0_valid),
    .p0_ld_valid       (p0_ld_valid),
    .p0_ld_pc          (p0_ld_pc),
    .p0_ld_seq         (p0_ld_seq),
    .p0_st_valid       (p0_st_valid),
    .p0_st_pc          (p0_st_pc),
    .p0_st_seq         (p0_st_seq),
    .p0_region         (p0_region),
    .lk_valid          (lk_valid),
    .lk_hash           (lk_hash),
    .lk_entry          (lk_entry),
    .p1_ld_valid       (p1_ld_valid),
    .p1_ld_seq         (p1_ld_seq),
    .p1_ld_pc          (p1_ld_pc),
    .p1_region         (p1_region),
    .p2_ld_seq         (p2_ld_seq),
    .p2_ld_ssid        (p2_ld_ssid),
    .p2_st_valid       (p2_st_valid),
    .p2_st_seq         (p2_st_seq),
    .p2_st_ssid        (p2_st_ssid),
    .lf_ld_table_valid (lf_ld_table_valid),
    .lf_ld_table_tag   (lf_ld_table_tag),
    .lf_ld_store_hit   (lf_ld_store_hit),
    .cmt_flush_valid_q (cmt_flush_valid_q),
    .cmt_flush_seq_q   (cmt_flush_seq_q),
    .cfg_predict_en    (cfg_predict_en),
    .prd_ld_valid      (prd_ld_valid),
    .prd_ld_wait       (prd_ld_wait),
    .prd_ld_store_seq  (prd_ld_store_seq),
    .prd_st_valid      (prd_st_valid),
    .prd_st_ssid       (prd_st_ssid)
  );

  // Store-set table
  logic [1:0]  tw_valid;
  logic [5:0]  tw_bank;
  logic [13:0] tw_row;
  logic [5:0]  tw_byte;
  logic [15:0] tw_data;
  logic        ssit_sweep_start;
  logic        ssit_sweep_busy;
  logic        ssit_train_drop;

  mdp_ssit u_ssit (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .lk_valid         (lk_valid),
    .lk_hash          (lk_hash),
    .lk_entry         (lk_entry),
    .tw_valid         (tw_valid),
    .tw_bank          (tw_bank),
    .tw_row           (tw_row),
    .tw_byte          (tw_byte),
    .tw_data          (tw_data),
    .ssit_sweep_start (ssit_sweep_start),
    .ssit_sweep_busy  (ssit_sweep_busy),
    .ssit_init_busy   (ssit_init_busy),
    .ssit_train_drop  (ssit_train_drop)
  );

  // Last-store table
  logic [1:0]  sta_valid_q;
  logic [19:0] sta_seq_q;
  logic [15:0] sta_ssid_q;

  mdp_lfst u_lfst (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .p2_ld_seq          (p2_ld_seq),
    .p2_ld_ssid         (p2_ld_ssid),
    .p2_st_valid        (p2_st_valid),
    .p2_st_seq          (p2_st_seq),
    .p2_st_ssid         (p2_st_ssid),
    .cmt_commit_valid_q (cmt_commit_valid_q),
    .cmt_commit_seq_q   (cmt_commit_seq_q),
    .cmt_flush_valid_q  (cmt_flush_valid_q),
    .cmt_flush_seq_q    (cmt_flush_seq_q),
    .sta_valid_q        (sta_valid_q),
    .sta_seq_q          (sta_seq_q),
    .sta_ssid_q         (sta_ssid_q),
    .lf_ld_table_valid  (lf_ld_table_valid),
    .lf_ld_table_tag    (lf_ld_table_tag),
    .lf_ld_store_hit    (lf_ld_store_hit)
  );

  // Load queue
  logic [81:0]            sta_word_q;
  logic [15:0]            sta_mask_q;
  // Age groups of the violation select
  localparam int AGE_GROUPS = 4;
  localparam int AGE_GROUP_SIZE = (LQ_DEPTH + AGE_GROUPS - 1) / AGE_GROUPS;
  localparam int AGE_BITS = AGE_GROUPS * AGE_GROUP_SIZE * (AGE_GROUP_SIZE - 1) / 2;

  logic [2*LQ_DEPTH-1:0]  lq_match_q;
  logic [6:0]             lq_head;
  logic [AGE_BITS-1:0]    lq_older;
  logic [10*LQ_DEPTH-1:0] lq_tag;
  logic [LQ_DEPTH-1:0]    lq_flush_kill;
  logic [6:0]             lq_rd_pos;
  logic [7:0]             lq_rd_ssid;
  logic [1:0]             lq_wr_valid;
  logic [13:0]            lq_wr_pos;
  logic [95:0]            lq_wr_pc;
  logic [9:0]             lq_wr_region;
  logic [1:0]             lq_wr_slot;

  mdp_lq #(
    .LQ_DEPTH   (LQ_DEPTH),
    .AGE_GROUPS (AGE_GROUPS)
  ) u_lq (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmt_commit_valid   (cmt_commit_valid),
    .cmt_commit_seq     (cmt_commit_seq),
    .cmt_flush_valid    (cmt_flush_valid),
    .cmt_flush_seq      (cmt_flush_seq),
    .cmt_commit_valid_q (cmt_commit_valid_q),
    .cmt_commit_seq_q   (cmt_commit_seq_q),
    .cmt_flush_valid_q  (cmt_flush_valid_q),
    .cmt_flush_seq_q    (cmt_flush_seq_q),
    .lda_valid          (lda_valid),
    .lda_seq            (lda_seq),
    .lda_addr           (lda_addr),
    .lda_mask           (lda_mask),
    .p1_ld_valid        (p1_ld_valid),
    .p1_ld_seq          (p1_ld_seq),
    .p1_ld_pc           (p1_ld_pc),
    .p1_region          (p1_region),
    .p2_ld_ssid         (p2_ld_ssid),
    .lq_removed         (lq_removed),
    .sta_valid_q        (sta_valid_q),
    .sta_seq_q          (sta_seq_q),
    .sta_word_q         (sta_word_q),
    .sta_mask_q         (sta_mask_q),
    .lq_match_q         (lq_match_q),
    .lq_head            (lq_head),
    .lq_older           (lq_older),
    .lq_tag             (lq_tag),
    .lq_flush_kill      (lq_flush_kill),
    .lq_rd_pos          (lq_rd_pos),
    .lq_rd_ssid         (lq_rd_ssid),
    .lq_wr_valid        (lq_wr_valid),
    .lq_wr_pos          (lq_wr_pos),
    .lq_wr_pc           (lq_wr_pc),
    .lq_wr_region       (lq_wr_region),
    .lq_wr_slot         (lq_wr_slot)
  );

  // Load PC and region memory
  logic        vio_rd_valid;
  logic [6:0]  vio_rd_pos;
  logic [47:0] ram_rd_pc;
  logic [9:0]  ram_rd_region;
  logic        ram_rd_slot;

  mdp_lq_ram u_lq_ram (
    .clk       (clk_core),
    .wr_valid  (lq_wr_valid),
    .wr_pos    (lq_wr_pos),
    .wr_pc     (lq_wr_pc),
    .wr_region (lq_wr_region),
    .wr_slot   (lq_wr_slot),
    .rd_valid  (vio_rd_valid),
    .rd_pos    (vio_rd_pos),
    .rd_pc     (ram_rd_pc),
    .rd_region (ram_rd_region),
    .rd_slot   (ram_rd_slot)
  );

  // Violation pipeline
  logic        vio_valid;
  logic [6:0]  vio_pos;
  logic [47:0] vio_store_pc;
  logic [7:0]  vio_store_ssid;
  logic        vio_store_port;

  mdp_violation #(
    .LQ_DEPTH   (LQ_DEPTH),
    .AGE_GROUPS (AGE_GROUPS)
  ) u_violation (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sta_valid         (sta_valid),
    .sta_seq           (sta_seq),
    .sta_addr          (sta_addr),
    .sta_mask          (sta_mask),
    .sta_pc            (sta_pc),
    .sta_ssid          (sta_ssid),
    .sta_valid_q       (sta_valid_q),
    .sta_seq_q         (sta_seq_q),
    .sta_ssid_q        (sta_ssid_q),
    .sta_word_q        (sta_word_q),
    .sta_mask_q        (sta_mask_q),
    .cmt_flush_valid_q (cmt_flush_valid_q),
    .cmt_flush_seq_q   (cmt_flush_seq_q),
    .lq_match_q        (lq_match_q),
    .lq_head           (lq_head),
    .lq_older          (lq_older),
    .lq_tag            (lq_tag),
    .lq_flush_kill     (lq_flush_kill),
    .vio_rd_valid      (vio_rd_valid),
    .vio_rd_pos        (vio_rd_pos),
    .rbk_valid         (rbk_valid),
    .rbk_load_seq      (rbk_load_seq),
    .rbk_store_seq     (rbk_store_seq),
    .vio_valid         (vio_valid),
    .vio_pos           (vio_pos),
    .vio_store_pc      (vio_store_pc),
    .vio_store_ssid    (vio_store_ssid),
    .vio_store_port    (vio_store_port)
  );

  // Training
  logic       cfg_train_en;
  logic       cnt_valid;
  logic [9:0] cnt_region;
  logic       viol_pulse;

  mdp_train u_train (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_train_en   (cfg_train_en),
    .vio_valid      (vio_valid),
    .vio_pos        (vio_pos),
    .vio_store_pc   (vio_store_pc),
    .vio_store_ssid (vio_store_ssid),
    .vio_store_port (vio_store_port),
    .ram_rd_pc      (ram_rd_pc),
    .ram_rd_region  (ram_rd_region),
    .ram_rd_slot    (ram_rd_slot),
    .lq_rd_pos      (lq_rd_pos),
    .lq_rd_ssid     (lq_rd_ssid),
    .tw_valid       (tw_valid),
    .tw_bank        (tw_bank),
    .tw_row         (tw_row),
    .tw_byte        (tw_byte),
    .tw_data        (tw_data),
    .cnt_valid      (cnt_valid),
    .cnt_region     (cnt_region),
    .viol_pulse     (viol_pulse)
  );

  // Region table and configuration
  logic        cfgq_valid;
  logic [63:0] cfgq_data;
  logic        cfgq_pop;
  logic        hintq_push;
  logic [63:0] hintq_data;
  logic        hintq_full;
  logic        link_open_core;

  mdp_region u_region (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cnt_valid        (cnt_valid),
    .cnt_region       (cnt_region),
    .viol_pulse       (viol_pulse),
    .ssit_train_drop  (ssit_train_drop),
    .cfg_predict_en   (cfg_predict_en),
    .cfg_train_en     (cfg_train_en),
    .ssit_sweep_start (ssit_sweep_start),
    .ssit_sweep_busy  (ssit_sweep_busy),
    .region_init_busy (region_init_busy),
    .cfgq_valid       (cfgq_valid),
    .cfgq_data        (cfgq_data),
    .cfgq_pop         (cfgq_pop),
    .hintq_push       (hintq_push),
    .hintq_data       (hintq_data),
    .hintq_full       (hintq_full),
    .link_open_core   (link_open_core)
  );

  // Uncore link
  mdp_uncore u_uncore (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_uncore     (clk_uncore),
    .uncore_rst_n   (uncore_rst_n),
    .scan_en        (scan_en),
    .unc_hint_valid (unc_hint_valid),
    .unc_hint_ready (unc_hint_ready),
    .unc_hint_data  (unc_hint_data),
    .unc_cfg_valid  (unc_cfg_valid),
    .unc_cfg_ready  (unc_cfg_ready),
    .unc_cfg_data   (unc_cfg_data),
    .cfgq_valid     (cfgq_valid),
    .cfgq_data      (cfgq_data),
    .cfgq_pop       (cfgq_pop),
    .hintq_push     (hintq_push),
    .hintq_data     (hintq_data),
    .hintq_full     (hintq_full),
    .link_open_core (link_open_core)
  );

endmodule
