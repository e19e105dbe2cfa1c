// Eight-word FIFO between two asynchronous clocks.
//
// The writer keeps the words in flops on its own clock and advances a Gray
// pointer. The reader sees that pointer through a two-flop synchronizer and
// moves the word at its own pointer into an output register, so the words
// cross as data held stable under a synchronized pointer. Neither pointer has
// a reset. Each side clears its own pointer only when the link handshake says
// that the other side has stopped reading it.

module mdp_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_store,
  input  logic             wr_advance,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full_next,
  output logic             wr_zero,

  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_open,
  input  logic             rd_take,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_zero
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary = gray_to_binary(gray) + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  // Write pointer
  // The pointer is kept in Gray code only, so an advance that meets a reset
  // assertion inside the setup window changes one bit or none.
  logic [3:0] wr_gray_q;
  logic [3:0] rd_gray_q;
  logic [3:0] wr_gray_next;
  logic [3:0] rd_gray_sync;
  logic [3:0] wr_full_gray;
  logic       wr_full;
  logic [2:0] wr_slot;
  logic       wr_store_ok;
  logic       wr_advance_ok;

  assign wr_full_gray  = {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign wr_full       = (wr_gray_q == wr_full_gray);
  assign wr_store_ok   = wr_store && !wr_full;
  assign wr_advance_ok = wr_advance && !wr_full;
  assign wr_gray_next  = wr_advance_ok ? gray_increment(wr_gray_q) : wr_gray_q;
  assign wr_full_next  = (wr_gray_next == wr_full_gray);
  assign wr_slot       = gray_to_binary(wr_gray_q)[2:0];
  assign wr_zero       = (wr_gray_q == 4'd0);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_gray_q <= '0;
    end else begin
      wr_gray_q <= wr_gray_next;
    end
  end

  mdp_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  // Storage
  // A word may be stored without the pointer advancing. The slot is free in
  // that case, so nothing that the reader can see is disturbed.
  logic [DEPTH-1:0][WIDTH-1:0] words;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : entry
    logic             gclk;
    logic [WIDTH-1:0] word_q;

    mdp_clock_gate u_gate (
      .clk     (wr_clk),
      .en      (wr_store_ok && (wr_slot == 3'(slot))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= wr_data;
    end

    assign words[slot] = word_q;
  end

  // Read pointer
  logic [3:0] wr_gray_sync;
  logic [2:0] rd_slot;
  logic       rd_empty;
  logic       rd_load;
  logic       rd_valid_q;

  mdp_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  assign rd_empty = (rd_gray_q == wr_gray_sync);
  assign rd_load  = rd_open && !rd_empty && (!rd_valid_q || rd_take);
  assign rd_slot  = gray_to_binary(rd_gray_q)[2:0];
  assign rd_zero  = (rd_gray_q == 4'd0);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_gray_q <= '0;
    end else if (rd_load) begin
      rd_gray_q <= gray_increment(rd_gray_q);
    end
  end

  // Output register
  // rd_open is low in reset and whenever the link is closed, which drops a
  // word that is still offered.
  always_ff @(posedge rd_clk) begin
    if (!rd_open) begin
      rd_valid_q <= 1'b0;
    end else if (rd_load) begin
      rd_valid_q <= 1'b1;
    end else if (rd_take) begin
      rd_valid_q <= 1'b0;
    end
  end

  logic rd_gclk;

  mdp_clock_gate u_rd_gate (
    .clk     (rd_clk),
    .en      (rd_load),
    .scan_en (scan_en),
    .gclk    (rd_gclk)
  );

  always_ff @(posedge rd_gclk) begin
    rd_data <= words[rd_slot];
  end

  assign rd_valid = rd_valid_q;

endmodule
