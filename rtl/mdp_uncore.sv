// Uncore link, with configuration packets in and hint and status words out
//
// Two asynchronous FIFOs carry the words between clk_uncore and clk_core, and
// a handshake of up and open flags on each side closes the link when either
// domain resets and reopens it once both sides have cleared their pointers.
// A closed side neither pushes, pops nor offers anything, and a word still
// offered on the link when it closes is dropped.

module mdp_uncore (
  input  logic        clk_core,
  input  logic        clk_uncore,
  input  logic        core_rst_n,
  input  logic        uncore_rst_n,
  input  logic        scan_en,

  output logic        unc_hint_valid,
  input  logic        unc_hint_ready,
  output logic [63:0] unc_hint_data,
  input  logic        unc_cfg_valid,
  output logic        unc_cfg_ready,
  input  logic [63:0] unc_cfg_data,

  output logic        cfgq_valid,
  output logic [63:0] cfgq_data,
  input  logic        cfgq_pop,
  input  logic        hintq_push,
  input  logic [63:0] hintq_data,
  output logic        hintq_full,
  output logic        link_open_core
);

  // Handshake
  logic core_up;
  logic core_open_q;
  logic core_open_next;
  logic core_clear;
  logic core_pointers_zero;
  logic uncore_up;
  logic uncore_open_q;
  logic uncore_open_next;
  logic uncore_clear;
  logic uncore_pointers_zero;

  mdp_link_state u_core_link (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .peer_rst_n    (uncore_rst_n),
    .peer_up       (uncore_up),
    .peer_open     (uncore_open_q),
    .pointers_zero (core_pointers_zero),
    .up            (core_up),
    .open_q        (core_open_q),
    .open_next     (core_open_next),
    .clear         (core_clear)
  );

  mdp_link_state u_uncore_link (
    .clk           (clk_uncore),
    .rst_n         (uncore_rst_n),
    .peer_rst_n    (core_rst_n),
    .peer_up       (core_up),
    .peer_open     (core_open_q),
    .pointers_zero (uncore_pointers_zero),
    .up            (uncore_up),
    .open_q        (uncore_open_q),
    .open_next     (uncore_open_next),
    .clear         (uncore_clear)
  );

  assign link_open_core = core_open_q;

  // Hint FIFO, core to uncore
  // The pointer advance is gated by the reset, which asserts asynchronously,
  // so a hint decided in the cycle of a reset assertion is not sent.
  logic hint_wr_full_next;
  logic hint_wr_zero;
  logic hint_rd_zero;
  logic hint_valid;
  logic hint_store;
  logic hint_full_q;

  assign hint_store = hintq_push && !hint_full_q;

  // Only bits 63:62 and 47:0 of a hint or status word can be set, and only
  // the opcode and bits 9:0 of a packet are read, so the FIFOs hold just those.
  logic [49:0] hint_fifo_out;
  logic [17:0] cfg_fifo_out;

  mdp_async_fifo #(.WIDTH(50)) u_hint_fifo (
    .scan_en      (scan_en),
    .wr_clk       (clk_core),
    .wr_clear     (core_clear),
    .wr_store     (hint_store),
    .wr_advance   (hint_store && core_rst_n),
    .wr_data      ({hintq_data[63:62], hintq_data[47:0]}),
    .wr_full_next (hint_wr_full_next),
    .wr_zero      (hint_wr_zero),
    .rd_clk       (clk_uncore),
    .rd_clear     (uncore_clear),
    .rd_open      (uncore_open_next),
    .rd_take      (hint_valid && unc_hint_ready),
    .rd_valid     (hint_valid),
    .rd_data      (hint_fifo_out),
    .rd_zero      (hint_rd_zero)
  );

  assign unc_hint_valid = hint_valid && uncore_rst_n;
  assign unc_hint_data  = {hint_fifo_out[49:48], 14'b0, hint_fifo_out[47:0]};

  // Full is a flop that counts the push of the same edge. It reads full
  // while the link is closed, so nothing is pushed then.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      hint_full_q <= 1'b1;
    end else begin
      hint_full_q <= !core_open_next || hint_wr_full_next;
    end
  end

  assign hintq_full = hint_full_q;

  // Configuration FIFO, uncore to core
  // Ready is a flop that promises room for the next word. A word is taken only
  // while the reset is released, as the port shows it.
  logic cfg_wr_full_next;
  logic cfg_wr_zero;
  logic cfg_rd_zero;
  logic cfg_ready_q;
  logic cfg_store;

  assign cfg_store = unc_cfg_valid && cfg_ready_q;

  mdp_async_fifo #(.WIDTH(18)) u_cfg_fifo (
    .scan_en      (scan_en),
    .wr_clk       (clk_uncore),
    .wr_clear     (uncore_clear),
    .wr_store     (cfg_store),
    .wr_advance   (cfg_store && uncore_rst_n),
    .wr_data      ({unc_cfg_data[63:56], unc_cfg_data[9:0]}),
    .wr_full_next (cfg_wr_full_next),
    .wr_zero      (cfg_wr_zero),
    .rd_clk       (clk_core),
    .rd_clear     (core_clear),
    .rd_open      (core_open_next),
    .rd_take      (cfgq_pop),
    .rd_valid     (cfgq_valid),
    .rd_data      (cfg_fifo_out),
    .rd_zero      (cfg_rd_zero)
  );

  assign cfgq_data = {cfg_fifo_out[17:10], 46'b0, cfg_fifo_out[9:0]};

  always_ff @(posedge clk_uncore) begin
    if (!uncore_rst_n) begin
      cfg_ready_q <= 1'b0;
    end else begin
      cfg_ready_q <= uncore_open_next && !cfg_wr_full_next;
    end
  end

  assign unc_cfg_ready = cfg_ready_q && uncore_rst_n;

  // Each side clears the pointers that it owns
  assign core_pointers_zero   = hint_wr_zero && cfg_rd_zero;
  assign uncore_pointers_zero = hint_rd_zero && cfg_wr_zero;

endmodule
