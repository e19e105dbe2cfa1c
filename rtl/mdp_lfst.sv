// Last-store table: one {valid, tag} entry per store set, in flops.
//
// In the P3 cycle each load of the bundle reads its set's entry and learns
// which of the bundle's own stores belong to its set and are older than it.
// mdp_predict flops these and picks the store to wait for one cycle later. At
// the end of the P3 cycle the bundle's stores take their sets' entries, after
// the invalidations by store address, commit and flush of the same edge. Each
// group of eight sets has its own clock gate.

module mdp_lfst (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [19:0] p2_ld_seq,
  input  logic [15:0] p2_ld_ssid,
  input  logic [1:0]  p2_st_valid,
  input  logic [19:0] p2_st_seq,
  input  logic [15:0] p2_st_ssid,

  input  logic        cmt_commit_valid_q,
  input  logic [9:0]  cmt_commit_seq_q,
  input  logic        cmt_flush_valid_q,
  input  logic [9:0]  cmt_flush_seq_q,

  input  logic [1:0]  sta_valid_q,
  input  logic [19:0] sta_seq_q,
  input  logic [15:0] sta_ssid_q,

  output logic [1:0]  lf_ld_table_valid,
  output logic [19:0] lf_ld_table_tag,
  output logic [3:0]  lf_ld_store_hit
);

  localparam int SETS   = 128;
  localparam int GROUPS = SETS / 8;

  // a is older than b
  function automatic logic older(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = b - a;
    return distance != 10'd0 && distance < 10'd512;
  endfunction

  // a is at or younger than b
  function automatic logic at_or_younger(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] distance;
    distance = a - b;
    return distance < 10'd512;
  endfunction

  wire  [SETS-1:0]      entry_valid;
  wire  [SETS-1:0][9:0] entry_tag;

  logic [1:0][9:0] ld_seq;
  logic [1:0][7:0] ld_ssid;
  logic [1:0][9:0] st_seq;
  logic [1:0][7:0] st_ssid;

  assign ld_seq  = p2_ld_seq;
  assign ld_ssid = p2_ld_ssid;
  assign st_seq  = p2_st_seq;
  assign st_ssid = p2_st_ssid;

  // Lookup by the loads
  for (genvar l = 0; l < 2; l++) begin : load
    assign lf_ld_table_valid[l]        = entry_valid[ld_ssid[l][6:0]];
    assign lf_ld_table_tag[10*l +: 10] = entry_tag[ld_ssid[l][6:0]];

    for (genvar k = 0; k < 2; k++) begin : store
      assign lf_ld_store_hit[2*l + k] = p2_st_valid[k] && st_ssid[k][7]
                                        && st_ssid[k][6:0] == ld_ssid[l][6:0]
                                        && older(st_seq[k], ld_seq[l]);
    end
  end

  // Invalidation
  logic [SETS-1:0] invalidate;
  logic [SETS-1:0] kept_valid;

  for (genvar i = 0; i < SETS; i++) begin : set
    logic [1:0] address_hit;

    for (genvar k = 0; k < 2; k++) begin : port
      assign address_hit[k] = sta_valid_q[k] && sta_ssid_q[8*k + 7]
                              && sta_ssid_q[8*k +: 7] == 7'(i)
                              && sta_seq_q[10*k +: 10] == entry_tag[i];
    end

    assign invalidate[i] = |address_hit
                           || (cmt_commit_valid_q && at_or_younger(cmt_commit_seq_q, entry_tag[i]))
                           || (cmt_flush_valid_q && at_or_younger(entry_tag[i], cmt_flush_seq_q));
    assign kept_valid[i] = entry_valid[i] && !invalidate[i];
  end

  // Update by the bundle's stores
  // A store that this edge's flush removes takes nothing.
  logic [1:0] store_live;
  logic       second_younger;

  for (genvar k = 0; k < 2; k++) begin : update
    assign store_live[k] = p2_st_valid[k] && st_ssid[k][7]
                           && !(cmt_flush_valid_q && at_or_younger(st_seq[k], cmt_flush_seq_q));
  end

  assign second_younger = older(st_seq[0], st_seq[1]);

  // Entry flops
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic            enable;
    logic            gclk;
    logic [7:0]      valid_q;
    logic [7:0][9:0] tag_q;
    logic [7:0]      valid_next;
    logic [7:0][9:0] tag_next;
    logic [1:0]      in_group;
    logic [1:0]      replaceable;

    // The enable leaves out the tag compares, which arrive late for the
    // gate's setup: a commit or flush opens every group that holds a valid
    // entry, and a store address or a store of the bundle opens the group
    // of its set.
    assign enable = !rst_n
                    || |in_group
                    || (sta_valid_q[0] && sta_ssid_q[7] && sta_ssid_q[6:3] == 4'(g))
                    || (sta_valid_q[1] && sta_ssid_q[15] && sta_ssid_q[14:11] == 4'(g))
                    || ((cmt_commit_valid_q || cmt_flush_valid_q) && |valid_q);

    mdp_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Each store reads the entry of its set inside the group, so the age
    // compare sits behind an 8-way read and its result fans out to eight
    // entries only.
    for (genvar k = 0; k < 2; k++) begin : store
      logic [2:0] pick;
      logic       kept;

      assign pick           = st_ssid[k][2:0];
      assign in_group[k]    = store_live[k] && st_ssid[k][6:3] == 4'(g);
      assign kept           = valid_q[pick] && !invalidate[8*g + int'(pick)];
      assign replaceable[k] = !kept || older(tag_q[pick], st_seq[k]);
    end

    for (genvar j = 0; j < 8; j++) begin : entry
      localparam int I = 8 * g + j;

      logic take0;
      logic take1;

      // A second store of the same set follows the first one in tag order
      assign take0 = in_group[0] && st_ssid[0][2:0] == 3'(j) && replaceable[0];
      assign take1 = in_group[1] && st_ssid[1][2:0] == 3'(j)
                     && (take0 ? second_younger : replaceable[1]);

      assign valid_next[j] = kept_valid[I] || take0 || take1;
      assign tag_next[j]   = take1 ? st_seq[1] : take0 ? st_seq[0] : tag_q[j];
    end

    always_ff @(posedge gclk) begin
      if (!rst_n)
        valid_q <= '0;
      else
        valid_q <= valid_next;
    end

    always_ff @(posedge gclk) begin
      tag_q <= tag_next;
    end

    assign entry_valid[8*g +: 8] = valid_q;
    assign entry_tag[8*g +: 8]   = tag_q;
  end

endmodule
