`timescale 1ns/1ps

// Four-state run of a netlist from unknown flops and memories: no control output may stay unknown after reset
module mdp_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        clk_uncore = 1'b0;
  logic        rst_uncore_n = 1'bx;
  logic [1:0]  iss_ld_valid = '0;
  logic [95:0] iss_ld_pc = '0;
  logic [19:0] iss_ld_seq = '0;
  logic [1:0]  iss_st_valid = '0;
  logic [95:0] iss_st_pc = '0;
  logic [19:0] iss_st_seq = '0;
  logic [9:0]  iss_region = '0;
  logic        iss_ready;
  logic        iss_ld_ready;
  logic [1:0]  prd_ld_valid;
  logic [1:0]  prd_ld_wait;
  logic [19:0] prd_ld_store_seq;
  logic [1:0]  prd_st_valid;
  logic [15:0] prd_st_ssid;
  logic [1:0]  lda_valid = '0;
  logic [19:0] lda_seq = '0;
  logic [87:0] lda_addr = '0;
  logic [15:0] lda_mask = '0;
  logic [1:0]  sta_valid = '0;
  logic [19:0] sta_seq = '0;
  logic [87:0] sta_addr = '0;
  logic [15:0] sta_mask = '0;
  logic [95:0] sta_pc = '0;
  logic [15:0] sta_ssid = '0;
  logic        rbk_valid;
  logic [9:0]  rbk_load_seq;
  logic [9:0]  rbk_store_seq;
  logic        cmt_commit_valid = 1'b0;
  logic [9:0]  cmt_commit_seq = '0;
  logic        cmt_flush_valid = 1'b0;
  logic [9:0]  cmt_flush_seq = '0;
  logic        unc_hint_valid;
  logic        unc_hint_ready = 1'b0;
  logic [63:0] unc_hint_data;
  logic        unc_cfg_valid = 1'b0;
  logic        unc_cfg_ready;
  logic [63:0] unc_cfg_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mdp dut (.*);

  always #0.4686 clk_core = ~clk_core;
  always #0.938 clk_uncore = ~clk_uncore;

  int unknown = 0;
  bit checking = 1'b0;
  int core_edges = 0;

  function automatic string control_state();
    return $sformatf("iss_ready %b iss_ld_ready %b prd_ld_valid %b prd_st_valid %b prd_ld_wait %b rbk_valid %b unc_hint_valid %b unc_cfg_ready %b",
                     iss_ready, iss_ld_ready, prd_ld_valid, prd_st_valid, prd_ld_wait, rbk_valid, unc_hint_valid,
                     unc_cfg_ready);
  endfunction

  // control outputs, sampled in the middle of every core cycle
  always @(negedge clk_core) begin
    core_edges++;
    if (checking && $isunknown({iss_ready, iss_ld_ready, prd_ld_valid, prd_st_valid, prd_ld_wait, rbk_valid,
                                unc_hint_valid, unc_cfg_ready})) begin
      unknown++;
      if (unknown <= 5)
        $display("unknown control output at core edge %0d: %s", core_edges, control_state());
    end
  end

  initial begin
    int wait_edges;
    #3;
    rst_core_n = 1'b0;
    rst_uncore_n = 1'b0;

    // Both resets for eight uncore cycles, then the init sweep up to iss_ready.
    repeat (3) @(posedge clk_core);
    checking = 1'b1;
    repeat (8) @(posedge clk_uncore);
    #0.1;
    rst_uncore_n = 1'b1;
    rst_core_n = 1'b1;
    wait_edges = 0;
    while (iss_ready !== 1'b1 && wait_edges < 320) begin
      @(posedge clk_core);
      wait_edges++;
    end
    $display("iss_ready %b %0d edges after the release", iss_ready, wait_edges);
    repeat (100) @(posedge clk_core);

    if (iss_ready !== 1'b1)
      $display("iss_ready did not rise");
    if (unknown != 0 || iss_ready !== 1'b1) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS: control outputs known in every cycle from the third edge of reset on");
    end
    $finish;
  end

endmodule
