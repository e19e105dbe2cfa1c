// Violation select. Store addresses are flopped at the pins (V0) and compared by
// the load queue (V1). V2 takes, per port, the first matching entry from the
// head, V3 keeps the port nearer the head and applies suppression, and V4 drives
// the rollback pins. A flush kills at every edge the candidates whose load is at
// or younger than its tag. A store is older than every load it matches, so that
// kill also covers a flushed store.

module mdp_violation #(
  parameter int LQ_DEPTH = 80
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [1:0]               sta_valid,
  input  logic [19:0]              sta_seq,
  input  logic [87:0]              sta_addr,
  input  logic [15:0]              sta_mask,
  input  logic [95:0]              sta_pc,
  input  logic [15:0]              sta_ssid,
  output logic [1:0]               sta_valid_q,
  output logic [19:0]              sta_seq_q,
  output logic [15:0]              sta_ssid_q,
  output logic [81:0]              sta_word_q,
  output logic [15:0]              sta_mask_q,

  input  logic                     cmt_flush_valid_q,
  input  logic [9:0]               cmt_flush_seq_q,

  input  logic [2*LQ_DEPTH-1:0]    lq_match_q,
  input  logic [6:0]               lq_head,
  input  logic [10*LQ_DEPTH-1:0]   lq_tag,
  input  logic [LQ_DEPTH-1:0]      lq_flush_kill,

  output logic                     vio_rd_valid,
  output logic [6:0]               vio_rd_pos,

  output logic                     rbk_valid,
  output logic [9:0]               rbk_load_seq,
  output logic [9:0]               rbk_store_seq,
  output logic                     vio_valid,
  output logic [6:0]               vio_pos,
  output logic [47:0]              vio_store_pc,
  output logic [7:0]               vio_store_ssid,
  output logic                     vio_store_port
);

  localparam int POS_W = $clog2(LQ_DEPTH);

  // Order key of a position, counting from the head
  function automatic logic [POS_W:0] order_key(input logic [POS_W-1:0] position, input logic [POS_W-1:0] head);
    return {position < head, position};
  endfunction

  function automatic logic [LQ_DEPTH-1:0] first_one(input logic [LQ_DEPTH-1:0] vector);
    logic [LQ_DEPTH-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < LQ_DEPTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  function automatic logic [POS_W-1:0] encode(input logic [LQ_DEPTH-1:0] onehot);
    logic [POS_W-1:0] position;
    position = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      position = position | (onehot[i] ? POS_W'(i) : '0);
    end
    return position;
  endfunction

  function automatic logic flushed(input logic [9:0] seq, input logic flush_valid, input logic [9:0] flush_seq);
    logic [9:0] age;
    age = seq - flush_seq;
    return flush_valid && !age[9];
  endfunction

  logic [POS_W-1:0] head;

  assign head = lq_head[POS_W-1:0];

  // V0: store address pin flops
  // Port registers stay on the free-running clock, so that they see the clock
  // at the mean arrival of the tree.
  logic [95:0] sta_pc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sta_valid_q <= 2'b00;
    end else begin
      sta_valid_q <= sta_valid;
    end
  end

  always_ff @(posedge clk) begin
    sta_seq_q <= sta_seq;
    sta_word_q <= {sta_addr[87:47], sta_addr[43:3]};
    sta_mask_q <= sta_mask;
    sta_pc_q <= sta_pc;
    sta_ssid_q <= sta_ssid;
  end

  // V1: store context beside the match flops
  logic [1:0]  v1_valid_q;
  logic [19:0] v1_seq_q;
  logic [95:0] v1_pc_q;
  logic [15:0] v1_ssid_q;
  logic        v1_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid_q <= 2'b00;
    end else begin
      v1_valid_q <= sta_valid_q;
    end
  end

  mdp_clock_gate u_v1_gate (
    .clk     (clk),
    .en      (|sta_valid_q),
    .scan_en (scan_en),
    .gclk    (v1_gclk)
  );

  always_ff @(posedge v1_gclk) begin
    v1_seq_q <= sta_seq_q;
    v1_pc_q <= sta_pc_q;
    v1_ssid_q <= sta_ssid_q;
  end

  // V2: first match from the head per port
  logic [LQ_DEPTH-1:0] at_or_after_head;

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : head_mask
    assign at_or_after_head[i] = (i >= int'(head));
  end

  logic [1:0]       v2_valid_next;
  logic [POS_W-1:0] v2_pos_next [2];
  logic [9:0]       v2_tag_next [2];

  for (genvar k = 0; k < 2; k++) begin : v2_port
    logic [LQ_DEPTH-1:0] match;
    logic [LQ_DEPTH-1:0] match_from_head;
    logic [LQ_DEPTH-1:0] first;
    logic [9:0]          tag;
    logic                load_killed;

    assign match = lq_match_q[k*LQ_DEPTH +: LQ_DEPTH];
    assign match_from_head = match & at_or_after_head;
    assign first = (|match_from_head) ? first_one(match_from_head) : first_one(match);

    always_comb begin
      tag = '0;
      for (int i = 0; i < LQ_DEPTH; i++) begin
        tag = tag | (first[i] ? lq_tag[10*i +: 10] : '0);
      end
    end

    assign load_killed = |(first & lq_flush_kill);
    assign v2_valid_next[k] = v1_valid_q[k] && (|match) && !load_killed;
    assign v2_pos_next[k] = encode(first);
    assign v2_tag_next[k] = tag;
  end

  logic [1:0]       v2_valid_q;
  logic [POS_W-1:0] v2_pos_q [2];
  logic [9:0]       v2_tag_q [2];
  logic [19:0]      v2_seq_q;
  logic [95:0]      v2_pc_q;
  logic [15:0]      v2_ssid_q;
  logic             v2_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2_valid_q <= 2'b00;
    end else begin
      v2_valid_q <= v2_valid_next;
    end
  end

  mdp_clock_gate u_v2_gate (
    .clk     (clk),
    .en      (|v1_valid_q),
    .scan_en (scan_en),
    .gclk    (v2_gclk)
  );

  always_ff @(posedge v2_gclk) begin
    v2_pos_q <= v2_pos_next;
    v2_tag_q <= v2_tag_next;
    v2_seq_q <= v1_seq_q;
    v2_pc_q <= v1_pc_q;
    v2_ssid_q <= v1_ssid_q;
  end

  // V3: merge by position and suppression
  logic [1:0]       v3_live;
  logic [POS_W:0]   v3_key [2];
  logic             take_port1;
  logic             v3_any;
  logic [POS_W-1:0] v3_pos_next;
  logic [POS_W:0]   v3_key_next;
  logic [9:0]       v3_tag_next;
  logic             suppressed;
  logic             v3_pass;

  logic             suppress_active_q;
  logic [POS_W-1:0] suppress_pos_q;
  logic [9:0]       suppress_tag_q;

  for (genvar k = 0; k < 2; k++) begin : v3_port
    assign v3_live[k] = v2_valid_q[k] && !flushed(v2_tag_q[k], cmt_flush_valid_q, cmt_flush_seq_q);
    assign v3_key[k] = order_key(v2_pos_q[k], head);
  end

  assign take_port1 = v3_live[1] && (!v3_live[0] || (v3_key[1] < v3_key[0]));
  assign v3_any = |v3_live;
  assign v3_pos_next = take_port1 ? v2_pos_q[1] : v2_pos_q[0];
  assign v3_key_next = take_port1 ? v3_key[1] : v3_key[0];
  assign v3_tag_next = take_port1 ? v2_tag_q[1] : v2_tag_q[0];
  assign suppressed = suppress_active_q && (v3_key_next >= order_key(suppress_pos_q, head));
  assign v3_pass = v3_any && !suppressed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      suppress_active_q <= 1'b0;
    end else if (v3_pass) begin
      suppress_active_q <= 1'b1;
    end else if (suppress_active_q && flushed(suppress_tag_q, cmt_flush_valid_q, cmt_flush_seq_q)) begin
      suppress_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (v3_pass) begin
      suppress_pos_q <= v3_pos_next;
      suppress_tag_q <= v3_tag_next;
    end
  end

  logic             v3_valid_q;
  logic [POS_W-1:0] v3_pos_q;
  logic [9:0]       v3_tag_q;
  logic [9:0]       v3_seq_q;
  logic [47:0]      v3_pc_q;
  logic [7:0]       v3_ssid_q;
  logic             v3_port_q;
  logic             v3_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v3_valid_q <= 1'b0;
    end else begin
      v3_valid_q <= v3_pass;
    end
  end

  mdp_clock_gate u_v3_gate (
    .clk     (clk),
    .en      (|v2_valid_q),
    .scan_en (scan_en),
    .gclk    (v3_gclk)
  );

  always_ff @(posedge v3_gclk) begin
    v3_pos_q <= v3_pos_next;
    v3_tag_q <= v3_tag_next;
    v3_seq_q <= take_port1 ? v2_seq_q[19:10] : v2_seq_q[9:0];
    v3_pc_q <= take_port1 ? v2_pc_q[95:48] : v2_pc_q[47:0];
    v3_ssid_q <= take_port1 ? v2_ssid_q[15:8] : v2_ssid_q[7:0];
    v3_port_q <= take_port1;
  end

  // The load-queue regfile reads at the V4 edge, so that training finds the
  // load's PC and region in the cycle after the rollback flops are written.
  assign vio_rd_valid = v3_valid_q;
  assign vio_rd_pos = 7'(v3_pos_q);

  // V4: rollback flops at the pins
  // Training takes its own copy of the valid bit, so that the pin flop drives
  // the pin alone within the output budget.
  logic v4_valid_next;
  logic v4_gclk;

  assign v4_valid_next = v3_valid_q && !flushed(v3_tag_q, cmt_flush_valid_q, cmt_flush_seq_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbk_valid <= 1'b0;
      rbk_load_seq <= '0;
      rbk_store_seq <= '0;
      vio_valid <= 1'b0;
    end else begin
      rbk_valid <= v4_valid_next;
      vio_valid <= v4_valid_next;
      rbk_load_seq <= v4_valid_next ? v3_tag_q : '0;
      rbk_store_seq <= v4_valid_next ? v3_seq_q : '0;
    end
  end

  mdp_clock_gate u_v4_gate (
    .clk     (clk),
    .en      (v3_valid_q),
    .scan_en (scan_en),
    .gclk    (v4_gclk)
  );

  logic [POS_W-1:0] v4_pos_q;

  always_ff @(posedge v4_gclk) begin
    v4_pos_q <= v3_pos_q;
    vio_store_pc <= v3_pc_q;
    vio_store_ssid <= v3_ssid_q;
    vio_store_port <= v3_port_q;
  end

  assign vio_pos = 7'(v4_pos_q);

endmodule
