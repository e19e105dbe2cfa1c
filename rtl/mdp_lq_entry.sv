// One load-queue entry with its clock gate and its compares

module mdp_lq_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        alloc,
  input  logic [9:0]  alloc_seq,
  input  logic        ssid_write,
  input  logic [7:0]  ssid_data,

  input  logic [1:0]  lda_valid,
  input  logic [19:0] lda_seq,
  input  logic [81:0] lda_word,
  input  logic [15:0] lda_mask,
  input  logic [3:0]  lda_store_match,

  input  logic [1:0]  sta_valid,
  input  logic [19:0] sta_seq,
  input  logic [81:0] sta_word,
  input  logic [15:0] sta_mask,

  input  logic        commit_valid,
  input  logic [9:0]  commit_seq,
  input  logic        flush_valid,
  input  logic [9:0]  flush_seq,

  output logic [9:0]  tag,
  output logic [7:0]  ssid,
  output logic        commit_free,
  output logic        flush_remove,
  output logic [1:0]  match
);

  logic        valid_q;
  logic [9:0]  tag_q;
  logic [40:0] word_q;
  logic [7:0]  mask_q;
  logic        address_valid_q;
  logic [7:0]  ssid_q;
  logic [1:0]  lda_hit;
  logic        fill;
  logic        gate_enable;
  logic        gclk;
  logic [9:0]  commit_distance;
  logic [9:0]  flush_distance;
  logic [1:0]  direct_match;

  assign tag = tag_q;
  assign ssid = ssid_q;

  // Commit and flush
  assign commit_distance = commit_seq - tag_q;
  assign flush_distance = tag_q - flush_seq;
  assign commit_free = valid_q && commit_valid && !commit_distance[9];
  assign flush_remove = valid_q && flush_valid && !flush_distance[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= (valid_q && !commit_free && !flush_remove) || alloc;
    end
  end

  // Address fill by tag
  assign lda_hit[0] = valid_q && lda_valid[0] && (tag_q == lda_seq[9:0]);
  assign lda_hit[1] = valid_q && lda_valid[1] && (tag_q == lda_seq[19:10]);
  assign fill = |lda_hit;

  // Data fields
  // The gate stays open in reset so that the address-valid bit clears.
  assign gate_enable = alloc || fill || ssid_write || !rst_n;

  mdp_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
    end else if (alloc) begin
      address_valid_q <= 1'b0;
    end else if (fill) begin
      address_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (alloc) begin
      tag_q <= alloc_seq;
    end
    if (fill) begin
      word_q <= lda_hit[0] ? lda_word[40:0] : lda_word[81:41];
      mask_q <= lda_hit[0] ? lda_mask[7:0] : lda_mask[15:8];
    end
    if (ssid_write) begin
      ssid_q <= ssid_data;
    end
  end

  // Store compare
  // A load whose address sits in the port flops this cycle is not in the
  // entry yet, so its compare comes in precomputed as lda_store_match
  // (bit 2k + j is store port k against load port j).
  for (genvar k = 0; k < 2; k++) begin : port
    logic [9:0] age;
    logic       younger;
    logic       word_equal;
    logic       bytes_overlap;
    logic       stored_match;

    assign age = tag_q - sta_seq[10*k +: 10];
    assign younger = (age != 10'd0) && !age[9];
    assign word_equal = (word_q == sta_word[41*k +: 41]);
    assign bytes_overlap = |(mask_q & sta_mask[8*k +: 8]);
    assign stored_match = address_valid_q && younger && word_equal && bytes_overlap;
    assign direct_match[k] = |(lda_hit & lda_store_match[2*k +: 2]);
    assign match[k] = sta_valid[k] && valid_q && !flush_remove && (stored_match || direct_match[k]);
  end

endmodule
