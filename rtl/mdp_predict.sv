// Prediction pipeline from the issue flops (P0) to the prediction flops (P4).
//
// P0 hashes each slot's PC into a store-set table bank, row and byte. P1
// holds the bundle while the banks read, P2 takes the entries, P3 takes each
// load's last-store entry and same-bundle store matches, and the step into
// P4 picks the store to wait for and drives the pins. A flush removes the
// slots at or younger than its tag at the P1 to P2, P2 to P3 and P3 to P4
// steps. The bundle in P0 is newer than the flush and stays.

module mdp_predict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        p0_valid,
  input  logic [1:0]  p0_ld_valid,
  input  logic [95:0] p0_ld_pc,
  input  logic [19:0] p0_ld_seq,
  input  logic [1:0]  p0_st_valid,
  // Store PC bits 1:0 do not enter the hash
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] p0_st_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0] p0_st_seq,
  input  logic [9:0]  p0_region,

  output logic [3:0]  lk_valid,
  output logic [43:0] lk_hash,
  input  logic [31:0] lk_entry,

  output logic [1:0]  p1_ld_valid,
  output logic [19:0] p1_ld_seq,
  output logic [95:0] p1_ld_pc,
  output logic [9:0]  p1_region,

  output logic [19:0] p2_ld_seq,
  output logic [15:0] p2_ld_ssid,
  output logic [1:0]  p2_st_valid,
  output logic [19:0] p2_st_seq,
  output logic [15:0] p2_st_ssid,

  input  logic [1:0]  lf_ld_table_valid,
  input  logic [19:0] lf_ld_table_tag,
  input  logic [3:0]  lf_ld_store_hit,

  input  logic        cmt_flush_valid_q,
  input  logic [9:0]  cmt_flush_seq_q,
  input  logic        cfg_predict_en,

  output logic [1:0]  prd_ld_valid,
  output logic [1:0]  prd_ld_wait,
  output logic [19:0] prd_ld_store_seq,
  output logic [1:0]  prd_st_valid,
  output logic [15:0] prd_st_ssid
);

  function automatic logic [10:0] pc_hash(input logic [47:2] pc);
    return pc[12:2] ^ pc[23:13] ^ pc[34:24] ^ pc[45:35] ^ {9'b0, pc[47:46]};
  endfunction

  // a is older than b
  function automatic logic older(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = b - a;
    return distance != 10'd0 && distance < 10'd512;
  endfunction

  // Slots at or younger than the flush tag
  function automatic logic [1:0] flushed(input logic [19:0] seq, input logic flush_valid,
                                         input logic [9:0] flush_seq);
    logic [1:0] hit;
    for (int k = 0; k < 2; k++) begin
      logic [9:0] distance;
      distance = seq[10*k +: 10] - flush_seq;
      hit[k]   = flush_valid && distance < 10'd512;
    end
    return hit;
  endfunction

  // P0: hash and table lookup
  assign lk_valid = {p0_ld_valid, p0_st_valid};
  assign lk_hash  = {pc_hash(p0_ld_pc[95:50]), pc_hash(p0_ld_pc[47:2]),
                     pc_hash(p0_st_pc[95:50]), pc_hash(p0_st_pc[47:2])};

  // P1
  logic        p1_enable;
  logic        p1_clk;
  logic [1:0]  p1_st_valid;
  logic [19:0] p1_st_seq;
  logic [1:0]  p1_ld_kill;
  logic [1:0]  p1_st_kill;

  assign p1_enable = !rst_n || p0_valid || |p1_ld_valid || |p1_st_valid;

  mdp_clock_gate u_p1_gate (
    .clk     (clk),
    .en      (p1_enable),
    .scan_en (scan_en),
    .gclk    (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    if (!rst_n) begin
      p1_ld_valid <= '0;
      p1_st_valid <= '0;
    end else begin
      p1_ld_valid <= p0_ld_valid;
      p1_st_valid <= p0_st_valid;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_ld_seq <= p0_ld_seq;
    p1_ld_pc  <= p0_ld_pc;
    p1_st_seq <= p0_st_seq;
    p1_region <= p0_region;
  end

  assign p1_ld_kill = flushed(p1_ld_seq, cmt_flush_valid_q, cmt_flush_seq_q);
  assign p1_st_kill = flushed(p1_st_seq, cmt_flush_valid_q, cmt_flush_seq_q);

  // P2
  logic       p2_enable;
  logic       p2_clk;
  logic [1:0] p2_ld_valid;
  logic [1:0] p2_ld_kill;
  logic [1:0] p2_st_kill;

  assign p2_enable = !rst_n || |p1_ld_valid || |p1_st_valid || |p2_ld_valid || |p2_st_valid;

  mdp_clock_gate u_p2_gate (
    .clk     (clk),
    .en      (p2_enable),
    .scan_en (scan_en),
    .gclk    (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    if (!rst_n) begin
      p2_ld_valid <= '0;
      p2_st_valid <= '0;
    end else begin
      p2_ld_valid <= p1_ld_valid & ~p1_ld_kill;
      p2_st_valid <= p1_st_valid & ~p1_st_kill;
    end
  end

  always_ff @(posedge p2_clk) begin
    p2_ld_seq  <= p1_ld_seq;
    p2_st_seq  <= p1_st_seq;
    p2_ld_ssid <= lk_entry[31:16];
    p2_st_ssid <= lk_entry[15:0];
  end

  assign p2_ld_kill = flushed(p2_ld_seq, cmt_flush_valid_q, cmt_flush_seq_q);
  assign p2_st_kill = flushed(p2_st_seq, cmt_flush_valid_q, cmt_flush_seq_q);

  // P3
  // The table read of the P3 cycle is flopped as it is, and the age compare
  // on the table's tag runs in the next cycle, because the 128-way read
  // leaves no room for it.
  logic        p3_enable;
  logic        p3_clk;
  logic [1:0]  p3_ld_valid;
  logic [1:0]  p3_ld_lookup;
  logic [19:0] p3_ld_seq;
  logic [1:0]  p3_table_valid;
  logic [19:0] p3_table_tag;
  logic [3:0]  p3_store_hit;
  logic [1:0]  p3_st_valid;
  logic [19:0] p3_st_seq;
  logic [15:0] p3_st_ssid;
  logic [1:0]  p3_ld_kill;
  logic [1:0]  p3_st_kill;

  assign p3_enable = !rst_n || |p2_ld_valid || |p2_st_valid || |p3_ld_valid || |p3_st_valid;

  mdp_clock_gate u_p3_gate (
    .clk     (clk),
    .en      (p3_enable),
    .scan_en (scan_en),
    .gclk    (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    if (!rst_n) begin
      p3_ld_valid <= '0;
      p3_st_valid <= '0;
    end else begin
      p3_ld_valid <= p2_ld_valid & ~p2_ld_kill;
      p3_st_valid <= p2_st_valid & ~p2_st_kill;
    end
  end

  always_ff @(posedge p3_clk) begin
    p3_ld_seq      <= p2_ld_seq;
    p3_ld_lookup   <= {p2_ld_ssid[15], p2_ld_ssid[7]} & {2{cfg_predict_en}};
    p3_table_valid <= lf_ld_table_valid;
    p3_table_tag   <= lf_ld_table_tag;
    p3_store_hit   <= lf_ld_store_hit;
    p3_st_seq      <= p2_st_seq;
    p3_st_ssid     <= p2_st_ssid;
  end

  assign p3_ld_kill = flushed(p3_ld_seq, cmt_flush_valid_q, cmt_flush_seq_q);
  assign p3_st_kill = flushed(p3_st_seq, cmt_flush_valid_q, cmt_flush_seq_q);

  // Wait decision
  // Hoisting leaves the slots and the table entry in no fixed age order, so
  // the youngest of the older stores is found by comparing the candidates.
  logic [1:0]      p4_ld_valid;
  logic [1:0]      p4_ld_wait;
  logic [1:0][9:0] p4_ld_store_seq;
  logic [1:0]      p4_st_valid;

  for (genvar l = 0; l < 2; l++) begin : load
    logic       table_hit;
    logic [1:0] store_hit;
    logic       take_slot1;
    logic [9:0] store_tag;
    logic       take_table;

    assign table_hit = p3_table_valid[l] && older(p3_table_tag[10*l +: 10], p3_ld_seq[10*l +: 10]);
    assign store_hit = p3_store_hit[2*l +: 2];

    // Younger of the two bundle stores, then against the table's store
    assign take_slot1 = store_hit[1] && (!store_hit[0] || older(p3_st_seq[9:0], p3_st_seq[19:10]));
    assign store_tag  = take_slot1 ? p3_st_seq[19:10] : p3_st_seq[9:0];
    assign take_table = table_hit && (store_hit == 2'b00 || older(store_tag, p3_table_tag[10*l +: 10]));

    assign p4_ld_wait[l] = p4_ld_valid[l] && p3_ld_lookup[l] && (|store_hit || table_hit);

    assign p4_ld_store_seq[l] = !p4_ld_wait[l] ? 10'd0
                              : take_table     ? p3_table_tag[10*l +: 10]
                              :                  store_tag;
  end

  assign p4_ld_valid = p3_ld_valid & ~p3_ld_kill;
  assign p4_st_valid = p3_st_valid & ~p3_st_kill;

  // P4: prediction flops at the pins
  // These are port registers, so they stay on the free-running clock and
  // share the clock tree branch of the other port registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prd_ld_valid     <= '0;
      prd_ld_wait      <= '0;
      prd_ld_store_seq <= '0;
      prd_st_valid     <= '0;
      prd_st_ssid      <= '0;
    end else begin
      prd_ld_valid     <= p4_ld_valid;
      prd_ld_wait      <= p4_ld_wait;
      prd_ld_store_seq <= p4_ld_store_seq;
      prd_st_valid     <= p4_st_valid;
      for (int k = 0; k < 2; k++) begin
        prd_st_ssid[8*k +: 8] <= p4_st_valid[k] ? p3_st_ssid[8*k +: 8] : 8'd0;
      end
    end
  end

endmodule
