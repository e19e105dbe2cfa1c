// Violation select. Store addresses are flopped at the pins (V0) and compared by
// the load queue (V1). V2 takes in each age group of entries the oldest load by
// tag that matches either port, from the load queue's age matrix. V3 keeps the
// oldest of the group winners by comparing their tags and applies suppression
// by queue position, and V4 drives the rollback pins. A flush kills at every edge the candidates whose load is at or
// younger than its tag. A store is older than every load it matches, so that
// kill also covers a flushed store.

module mdp_violation #(
  parameter int LQ_DEPTH = 80,
  parameter int AGE_GROUPS = 4,
  parameter int AGE_GROUP_SIZE = (LQ_DEPTH + AGE_GROUPS - 1) / AGE_GROUPS,
  parameter int AGE_BITS = AGE_GROUPS * AGE_GROUP_SIZE * (AGE_GROUP_SIZE - 1) / 2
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
  input  logic [AGE_BITS-1:0]      lq_older,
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

  // Order key of a position, counting from the head
  function automatic logic [POS_W:0] order_key(input logic [POS_W-1:0] position, input logic [POS_W-1:0] head);
    return {position < head, position};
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

  function automatic logic older_tag(input logic [9:0] seq, input logic [9:0] reference);
    logic [9:0] age;
    age = seq - reference;
    return age[9];
  endfunction

  // V2: oldest match by tag in each group, over both ports
  // A load matched by both ports goes with port 0. When the flush of this edge
  // removes a group's oldest match, it removes every younger one too.
  logic [LQ_DEPTH-1:0]   candidate;
  logic [AGE_GROUPS-1:0] v2_valid_next;
  logic [POS_W-1:0]      v2_pos_next [AGE_GROUPS];
  logic [9:0]            v2_tag_next [AGE_GROUPS];
  logic [AGE_GROUPS-1:0] v2_port_next;

  assign candidate = lq_match_q[LQ_DEPTH-1:0] | lq_match_q[2*LQ_DEPTH-1:LQ_DEPTH];

  for (genvar group = 0; group < AGE_GROUPS; group++) begin : v2_group
    localparam int FIRST_BIT = group * AGE_GROUP_SIZE * (AGE_GROUP_SIZE - 1) / 2;

    logic [LQ_DEPTH-1:0] in_group;
    logic [LQ_DEPTH-1:0] oldest;

    for (genvar i = 0; i < LQ_DEPTH; i++) begin : member
      assign in_group[i] = (i % AGE_GROUPS == group);
    end

    for (genvar b = 0; b < AGE_GROUP_SIZE; b++) begin : entry
      localparam int I = group + b * AGE_GROUPS;

      if (I < LQ_DEPTH) begin : used
        logic [AGE_GROUP_SIZE-1:0] group_candidate;
        logic [AGE_GROUP_SIZE-1:0] older;

        for (genvar a = 0; a < AGE_GROUP_SIZE; a++) begin : pair
          localparam int J = group + a * AGE_GROUPS;

          if (J >= LQ_DEPTH || a == b) begin : none
            assign group_candidate[a] = 1'b0;
            assign older[a] = 1'b0;
          end else if (a < b) begin : lower
            assign group_candidate[a] = candidate[J];
            assign older[a] = lq_older[FIRST_BIT + b*(b-1)/2 + a];
          end else begin : upper
            assign group_candidate[a] = candidate[J];
            assign older[a] = !lq_older[FIRST_BIT + a*(a-1)/2 + b];
          end
        end

        assign oldest[I] = candidate[I] && !(|(group_candidate & older));
      end
    end

    for (genvar i = 0; i < LQ_DEPTH; i++) begin : outside
      if (i % AGE_GROUPS != group) begin : zero
        assign oldest[i] = 1'b0;
      end
    end

    always_comb begin
      v2_tag_next[group] = '0;
      for (int i = 0; i < LQ_DEPTH; i++) begin
        v2_tag_next[group] = v2_tag_next[group] | (oldest[i] ? lq_tag[10*i +: 10] : '0);
      end
    end

    assign v2_valid_next[group] = (|(candidate & in_group)) && !(|(oldest & lq_flush_kill));
    assign v2_pos_next[group] = encode(oldest);
    assign v2_port_next[group] = !(|(oldest & lq_match_q[LQ_DEPTH-1:0]));
  end

  logic [AGE_GROUPS-1:0] v2_valid_q;
  logic [POS_W-1:0]      v2_pos_q [AGE_GROUPS];
  logic [9:0]            v2_tag_q [AGE_GROUPS];
  logic [AGE_GROUPS-1:0] v2_port_q;
  logic [19:0]           v2_seq_q;
  logic [95:0]           v2_pc_q;
  logic [15:0]           v2_ssid_q;
  logic                  v2_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2_valid_q <= '0;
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
    v2_port_q <= v2_port_next;
    v2_seq_q <= v1_seq_q;
    v2_pc_q <= v1_pc_q;
    v2_ssid_q <= v1_ssid_q;
  end

  // V3: oldest group winner and suppression
  // A candidate at or after the outstanding rollback's position is in its
  // region or a younger one, so that rollback already covers it. The tag
  // compares, the flush checks and the suppression compares of the winners
  // run side by side, and the oldest live winner picks among their results.
  logic             suppress_active_q;
  logic [POS_W-1:0] suppress_pos_q;
  logic [9:0]       suppress_tag_q;

  logic [AGE_GROUPS-1:0] v3_live;
  logic [AGE_GROUPS-1:0] v3_behind;
  logic [AGE_GROUPS-1:0] v3_win;

  for (genvar group = 0; group < AGE_GROUPS; group++) begin : v3_group
    logic [AGE_GROUPS-1:0] beaten;

    assign v3_live[group] = v2_valid_q[group] && !flushed(v2_tag_q[group], cmt_flush_valid_q, cmt_flush_seq_q);
    assign v3_behind[group] = order_key(v2_pos_q[group], head) >= order_key(suppress_pos_q, head);

    for (genvar other = 0; other < AGE_GROUPS; other++) begin : rival
      if (other == group) begin : same
        assign beaten[other] = 1'b0;
      end else begin : different
        assign beaten[other] = v3_live[other] && older_tag(v2_tag_q[other], v2_tag_q[group]);
      end
    end

    assign v3_win[group] = v3_live[group] && !(|beaten);
  end

  logic             v3_any;
  logic             suppressed;
  logic             v3_pass;
  logic [POS_W-1:0] v3_pos_next;
  logic [9:0]       v3_tag_next;
  logic             v3_port_next;

  always_comb begin
    v3_pos_next = '0;
    v3_tag_next = '0;
    v3_port_next = 1'b0;
    for (int group = 0; group < AGE_GROUPS; group++) begin
      v3_pos_next = v3_pos_next | (v3_win[group] ? v2_pos_q[group] : '0);
      v3_tag_next = v3_tag_next | (v3_win[group] ? v2_tag_q[group] : '0);
      v3_port_next = v3_port_next | (v3_win[group] && v2_port_q[group]);
    end
  end

  assign v3_any = |v3_live;
  assign suppressed = suppress_active_q && (|(v3_win & v3_behind));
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
    v3_seq_q <= v3_port_next ? v2_seq_q[19:10] : v2_seq_q[9:0];
    v3_pc_q <= v3_port_next ? v2_pc_q[95:48] : v2_pc_q[47:0];
    v3_ssid_q <= v3_port_next ? v2_ssid_q[15:8] : v2_ssid_q[7:0];
    v3_port_q <= v3_port_next;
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
