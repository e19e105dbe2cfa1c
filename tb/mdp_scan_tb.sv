`timescale 1ns/1ps

// Scan shift through every chain of a stitched netlist: each pattern bit must reach scan_out after
// the chain's length, inverted once per flop
module mdp_scan_tb;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        clk_uncore = 1'b0;
  logic        rst_uncore_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  mdp dut (.*);

  localparam int CHAINS = 17;
  localparam real PERIOD = 10.0;

  int length [CHAINS];
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles = 0;

  // Both clocks run from the test clock during shift.
  task automatic pulse();
    #(PERIOD / 2);
    clk_core = 1'b1;
    clk_uncore = 1'b1;
    #(PERIOD / 2);
    clk_core = 1'b0;
    clk_uncore = 1'b0;
  endtask

  initial begin
    int longest = 0;
    int failed = 0;
    int state;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%02d=%%d", k), length[k])) begin
        $display("SCAN FAIL: no length for chain %0d", k);
        $error("missing chain length");
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
    end
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[longest + 256];
      state = 32'h1D872B41 ^ (k * 32'h9E3779B9);
      foreach (pattern[k][i]) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][i] = state[7];
      end
    end

    for (int m = 0; m < longest + 256; m++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][m];
      #1;
      for (int k = 0; k < CHAINS; k++)
        if (m >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[k][m - length[k]] ^ length[k][0])) begin
            errors[k]++;
            if (errors[k] <= 2)
              $display("chain %0d: shift %0d scan_out %b, expected %b", k, m, scan_out[k],
                       pattern[k][m - length[k]] ^ length[k][0]);
          end
        end
      pulse();
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %02d: %0d flops, %0d bits checked, %0d wrong", k, length[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] == 0)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
      $error("broken scan chain");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
