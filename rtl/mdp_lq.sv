// Load queue. Entries live in flops between a head (oldest) and a tail and are
// allocated in issue order, two a cycle, from the P1 bundle. Commits free entries
// from the head and flushes remove them from the tail, one edge after the commit
// pins are sampled. Every cycle both store ports of the V0 flops are compared with
// every entry and the match vectors are flopped for the violation select. The
// entries form age groups by position modulo AGE_GROUPS, and an age matrix
// records for every pair of entries in a group which load is older by tag.

module mdp_lq #(
  parameter int LQ_DEPTH = 80,
  parameter int AGE_GROUPS = 4,
  parameter int AGE_GROUP_SIZE = (LQ_DEPTH + AGE_GROUPS - 1) / AGE_GROUPS,
  parameter int AGE_BITS = AGE_GROUPS * AGE_GROUP_SIZE * (AGE_GROUP_SIZE - 1) / 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     cmt_commit_valid,
  input  logic [9:0]               cmt_commit_seq,
  input  logic                     cmt_flush_valid,
  input  logic [9:0]               cmt_flush_seq,
  output logic                     cmt_commit_valid_q,
  output logic [9:0]               cmt_commit_seq_q,
  output logic                     cmt_flush_valid_q,
  output logic [9:0]               cmt_flush_seq_q,

  input  logic [1:0]               lda_valid,
  input  logic [19:0]              lda_seq,
  input  logic [87:0]              lda_addr,
  input  logic [15:0]              lda_mask,

  input  logic [1:0]               p1_ld_valid,
  input  logic [19:0]              p1_ld_seq,
  input  logic [95:0]              p1_ld_pc,
  input  logic [9:0]               p1_region,
  input  logic [15:0]              p2_ld_ssid,
  output logic [6:0]               lq_removed,

  input  logic [1:0]               sta_valid_q,
  input  logic [19:0]              sta_seq_q,
  input  logic [81:0]              sta_word_q,
  input  logic [15:0]              sta_mask_q,
  output logic [2*LQ_DEPTH-1:0]    lq_match_q,
  output logic [6:0]               lq_head,
  output logic [AGE_BITS-1:0]      lq_older,
  output logic [10*LQ_DEPTH-1:0]   lq_tag,
  output logic [LQ_DEPTH-1:0]      lq_flush_kill,

  input  logic [6:0]               lq_rd_pos,
  output logic [7:0]               lq_rd_ssid,

  output logic [1:0]               lq_wr_valid,
  output logic [13:0]              lq_wr_pos,
  output logic [95:0]              lq_wr_pc,
  output logic [9:0]               lq_wr_region,
  output logic [1:0]               lq_wr_slot
);

  localparam int POS_W = $clog2(LQ_DEPTH);
  localparam int CNT_W = POS_W + 1;
  localparam int REMOVED_W = $clog2(LQ_DEPTH + 1);
  localparam logic [POS_W-1:0] LAST = POS_W'(LQ_DEPTH - 1);
  localparam logic [CNT_W-1:0] DEPTH = CNT_W'(LQ_DEPTH);

  function automatic logic [POS_W-1:0] encode(input logic [LQ_DEPTH-1:0] onehot);
    logic [POS_W-1:0] position;
    position = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      position = position | (onehot[i] ? POS_W'(i) : '0);
    end
    return position;
  endfunction

  function automatic logic [POS_W-1:0] increment(input logic [POS_W-1:0] position);
    return (position == LAST) ? '0 : position + 1'b1;
  endfunction

  // Distance from b forward to a around the ring
  function automatic logic [CNT_W-1:0] distance(input logic [POS_W-1:0] a, input logic [POS_W-1:0] b);
    logic [CNT_W-1:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[CNT_W-1] ? difference + DEPTH : difference;
  endfunction

  // Commit and flush pin flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_commit_valid_q <= 1'b0;
      cmt_flush_valid_q <= 1'b0;
    end else begin
      cmt_commit_valid_q <= cmt_commit_valid;
      cmt_flush_valid_q <= cmt_flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmt_commit_seq_q <= cmt_commit_seq;
    cmt_flush_seq_q <= cmt_flush_seq;
  end

  // Load address pin flops
  logic [1:0]  lda_valid_q;
  logic [19:0] lda_seq_q;
  logic [81:0] lda_word_q;
  logic [15:0] lda_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lda_valid_q <= 2'b00;
    end else begin
      lda_valid_q <= lda_valid;
    end
  end

  always_ff @(posedge clk) begin
    lda_seq_q <= lda_seq;
    lda_word_q <= {lda_addr[87:47], lda_addr[43:3]};
    lda_mask_q <= lda_mask;
  end

  // Store against load port flops
  logic [3:0] lda_store_match;

  for (genvar k = 0; k < 2; k++) begin : store_port
    for (genvar j = 0; j < 2; j++) begin : load_port
      logic [9:0] age;

      assign age = lda_seq_q[10*j +: 10] - sta_seq_q[10*k +: 10];
      assign lda_store_match[2*k + j] = sta_valid_q[k] && lda_valid_q[j]
                                     && (age != 10'd0) && !age[9]
                                     && (lda_word_q[41*j +: 41] == sta_word_q[41*k +: 41])
                                     && |(lda_mask_q[8*j +: 8] & sta_mask_q[8*k +: 8]);
    end
  end

  // Pointers
  logic [POS_W-1:0] head_q;
  logic [POS_W-1:0] tail_q;
  logic [POS_W-1:0] tail_next1;
  logic [POS_W-1:0] tail_next2;

  assign tail_next1 = increment(tail_q);
  assign tail_next2 = increment(tail_next1);
  assign lq_head = 7'(head_q);

  // Allocation
  // A flush applied at this edge kills the P1 loads at or younger than its tag.
  // When it removes any entry it kills every P1 load too, because they are
  // younger than every entry, so the survivors always go to the current tail.
  logic [1:0] p1_kill;
  logic [1:0] p1_survive;
  logic       first_valid;
  logic       second_valid;
  logic       first_slot;
  logic [9:0] first_seq;
  logic [1:0] alloc_count;
  logic [1:0] killed_count;

  for (genvar k = 0; k < 2; k++) begin : p1_slot
    logic [9:0] age;

    assign age = p1_ld_seq[10*k +: 10] - cmt_flush_seq_q;
    assign p1_kill[k] = p1_ld_valid[k] && cmt_flush_valid_q && !age[9];
    assign p1_survive[k] = p1_ld_valid[k] && !p1_kill[k];
  end

  assign first_valid = |p1_survive;
  assign second_valid = &p1_survive;
  assign first_slot = !p1_survive[0];
  assign first_seq = p1_survive[0] ? p1_ld_seq[9:0] : p1_ld_seq[19:10];
  assign alloc_count = {1'b0, first_valid} + {1'b0, second_valid};
  assign killed_count = {1'b0, p1_kill[0]} + {1'b0, p1_kill[1]};

  // Load PC, region and slot go to the regfiles at the allocation edge
  assign lq_wr_valid = {second_valid, first_valid};
  assign lq_wr_pos = {7'(tail_next1), 7'(tail_q)};
  assign lq_wr_pc = {p1_ld_pc[95:48], first_slot ? p1_ld_pc[95:48] : p1_ld_pc[47:0]};
  assign lq_wr_region = p1_region;
  assign lq_wr_slot = {1'b1, first_slot};

  // SSID write one edge after allocation
  logic [1:0]       ssid_pending_q;
  logic             ssid_first_slot_q;
  logic [POS_W-1:0] ssid_first_pos_q;
  logic [POS_W-1:0] ssid_second_pos_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ssid_pending_q <= 2'b00;
    end else begin
      ssid_pending_q <= {second_valid, first_valid};
    end
  end

  always_ff @(posedge clk) begin
    ssid_first_slot_q <= first_slot;
    ssid_first_pos_q <= tail_q;
    ssid_second_pos_q <= tail_next1;
  end

  // Tags of the new entries for the age matrix, written with the SSID
  // The two loads of a bundle take consecutive positions, which lie in
  // different age groups, so each group gets at most one new load an edge.
  logic [9:0] age_seq_q [2];
  logic [9:0] age_new_seq [AGE_GROUPS];

  always_ff @(posedge clk) begin
    age_seq_q[0] <= first_seq;
    age_seq_q[1] <= p1_ld_seq[19:10];
  end

  for (genvar group = 0; group < AGE_GROUPS; group++) begin : age_bus
    assign age_new_seq[group] = (int'(ssid_first_pos_q) % AGE_GROUPS == group) ? age_seq_q[0] : age_seq_q[1];
  end

  if (LQ_DEPTH % AGE_GROUPS == 1) begin : age_depth
    $error("LQ_DEPTH %0d puts the last and the first position in one age group", LQ_DEPTH);
  end

  // Entries
  logic [LQ_DEPTH-1:0] commit_free;
  logic [LQ_DEPTH-1:0] flush_remove;
  logic [LQ_DEPTH-1:0] head_onehot;
  logic [1:0]          entry_match [LQ_DEPTH];
  logic [7:0]          entry_ssid [LQ_DEPTH];
  logic [LQ_DEPTH-1:0] age_write;
  logic [LQ_DEPTH-1:0] older_than_new;

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : entry
    logic alloc_first;
    logic alloc_second;
    logic ssid_first;
    logic ssid_second;
    logic [9:0] tag;

    assign alloc_first = first_valid && (tail_q == POS_W'(i));
    assign alloc_second = second_valid && (tail_next1 == POS_W'(i));
    assign ssid_first = ssid_pending_q[0] && (ssid_first_pos_q == POS_W'(i));
    assign ssid_second = ssid_pending_q[1] && (ssid_second_pos_q == POS_W'(i));
    assign head_onehot[i] = (head_q == POS_W'(i));
    assign age_write[i] = ssid_first || ssid_second;

    mdp_lq_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .alloc           (alloc_first || alloc_second),
      .alloc_seq       (alloc_first ? first_seq : p1_ld_seq[19:10]),
      .ssid_write      (ssid_first || ssid_second),
      .ssid_data       ((ssid_first && ssid_first_slot_q == 1'b0) ? p2_ld_ssid[7:0] : p2_ld_ssid[15:8]),
      .lda_valid       (lda_valid_q),
      .lda_seq         (lda_seq_q),
      .lda_word        (lda_word_q),
      .lda_mask        (lda_mask_q),
      .lda_store_match (lda_store_match),
      .sta_valid       (sta_valid_q),
      .sta_seq         (sta_seq_q),
      .sta_word        (sta_word_q),
      .sta_mask        (sta_mask_q),
      .commit_valid    (cmt_commit_valid_q),
      .commit_seq      (cmt_commit_seq_q),
      .flush_valid     (cmt_flush_valid_q),
      .flush_seq       (cmt_flush_seq_q),
      .tag             (tag),
      .ssid            (entry_ssid[i]),
      .commit_free     (commit_free[i]),
      .flush_remove    (flush_remove[i]),
      .match           (entry_match[i])
    );

    assign lq_tag[10*i +: 10] = tag;

    logic [9:0] new_age;

    assign new_age = tag - age_new_seq[i % AGE_GROUPS];
    assign older_than_new[i] = new_age[9];
  end

  // Age matrix
  // Bit (a, b), a < b, of a group is set when the load of the group's entry a
  // is older by tag than the load of its entry b. Entry b of group g is at
  // position g + b * AGE_GROUPS. A new entry writes its pairs at the edge
  // after allocation, from the tags held then. A pair whose other entry is
  // allocated later is written again by that entry, so every pair of valid
  // entries is right from the edge after the younger allocation. The
  // violation select reads the matrix no earlier than that, because a load
  // matches a store only from the edge after its allocation.
  for (genvar group = 0; group < AGE_GROUPS; group++) begin : age_group
    localparam int FIRST_BIT = group * AGE_GROUP_SIZE * (AGE_GROUP_SIZE - 1) / 2;

    for (genvar b = 0; b < AGE_GROUP_SIZE; b++) begin : column
      for (genvar a = 0; a < b; a++) begin : row
        localparam int I = group + b * AGE_GROUPS;
        localparam int J = group + a * AGE_GROUPS;

        if (I < LQ_DEPTH) begin : pair
          logic older_q;

          always_ff @(posedge clk) begin
            if (age_write[I]) begin
              older_q <= older_than_new[J];
            end else if (age_write[J]) begin
              older_q <= !older_than_new[I];
            end
          end

          assign lq_older[FIRST_BIT + b*(b-1)/2 + a] = older_q;
        end else begin : unused
          assign lq_older[FIRST_BIT + b*(b-1)/2 + a] = 1'b0;
        end
      end
    end
  end

  assign lq_flush_kill = flush_remove;

  // V1 match flops
  logic [2*LQ_DEPTH-1:0] match_next;

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : match_bit
    assign match_next[i] = entry_match[i][0];
    assign match_next[LQ_DEPTH + i] = entry_match[i][1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lq_match_q <= '0;
    end else begin
      lq_match_q <= match_next;
    end
  end

  // Run ends
  // The committed entries are a run from the head and the flushed ones a run up
  // to the tail, so each run has one end to find. The new head is the first
  // entry after the committed run, the new tail the first flushed entry.
  logic [LQ_DEPTH-1:0] commit_end;
  logic [LQ_DEPTH-1:0] flush_start;

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : run_end
    localparam int PREVIOUS = (i + LQ_DEPTH - 1) % LQ_DEPTH;

    assign commit_end[i] = commit_free[PREVIOUS] && !commit_free[i];
    assign flush_start[i] = flush_remove[i] && !(flush_remove[PREVIOUS] && !head_onehot[i]);
  end

  logic             any_commit;
  logic             any_commit_end;
  logic             any_flush;
  logic [POS_W-1:0] head_next;
  logic [POS_W-1:0] flush_boundary;
  logic [POS_W-1:0] tail_next;
  logic [CNT_W-1:0] freed_count;
  logic [CNT_W-1:0] flushed_count;
  logic [CNT_W-1:0] commit_span;
  logic [CNT_W-1:0] flush_span;

  assign any_commit = |commit_free;
  assign any_commit_end = |commit_end;
  assign any_flush = |flush_remove;
  assign flush_boundary = encode(flush_start);
  assign head_next = any_commit_end ? encode(commit_end) : head_q;

  always_comb begin
    case (alloc_count)
      2'd1:    tail_next = tail_next1;
      2'd2:    tail_next = tail_next2;
      default: tail_next = tail_q;
    endcase
    if (any_flush) begin
      tail_next = flush_boundary;
    end
  end

  // Removed loads
  // A run that covers a full queue has no end inside the ring and measures zero,
  // so zero stands for LQ_DEPTH there.
  assign commit_span = distance(head_next, head_q);
  assign flush_span = distance(tail_q, flush_boundary);
  assign freed_count = !any_commit ? '0 : (commit_span == '0) ? DEPTH : commit_span;
  assign flushed_count = !any_flush ? '0 : (flush_span == '0) ? DEPTH : flush_span;

  // At most LQ_DEPTH loads are in the queue and in P1 together, so the sum fits.
  logic [REMOVED_W-1:0] removed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      removed_q <= '0;
    end else begin
      head_q <= head_next;
      tail_q <= tail_next;
      removed_q <= REMOVED_W'(freed_count + flushed_count + CNT_W'(killed_count));
    end
  end

  assign lq_removed = 7'(removed_q);

  // SSID by position for training
  logic [7:0] rd_ssid;

  always_comb begin
    rd_ssid = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      rd_ssid = rd_ssid | ((lq_rd_pos == 7'(i)) ? entry_ssid[i] : '0);
    end
  end

  assign lq_rd_ssid = rd_ssid;

endmodule
