// One side of the link handshake between the core and uncore clocks.
//
// A side is up once it has cleared its FIFO pointers, and open while it and
// the other side are both up. Closing for any reason drops up, so the side
// must clear again, which it does only after it has seen the other side
// closed. The other side's reset, up and open flags arrive through two-flop
// synchronizers, and its reset closes this side two edges after it asserts.

module mdp_link_state (
  input  logic clk,
  input  logic rst_n,

  input  logic peer_rst_n,
  input  logic peer_up,
  input  logic peer_open,
  input  logic pointers_zero,

  output logic up,
  output logic open_q,
  output logic open_next,
  output logic clear
);

  logic up_q;
  logic zero_seen_q;
  logic peer_rst_sync_n;
  logic peer_up_sync;
  logic peer_open_sync;

  mdp_sync #(.WIDTH(1)) u_peer_rst_sync (
    .clk (clk),
    .d   (peer_rst_n),
    .q   (peer_rst_sync_n)
  );

  mdp_sync #(.WIDTH(1)) u_peer_up_sync (
    .clk (clk),
    .d   (peer_up),
    .q   (peer_up_sync)
  );

  mdp_sync #(.WIDTH(1)) u_peer_open_sync (
    .clk (clk),
    .d   (peer_open),
    .q   (peer_open_sync)
  );

  assign clear     = !open_q && !peer_open_sync;
  assign open_next = rst_n && up_q && peer_up_sync && peer_rst_sync_n;

  // Up rises two edges after the pointers read zero. The crossing constraints
  // bound a pointer and the up flag alike at one core period and leave the
  // clock skew out, so a gap of one edge would not keep a cleared pointer
  // ahead of up in the other domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q        <= 1'b0;
      zero_seen_q <= 1'b0;
      open_q      <= 1'b0;
    end else begin
      open_q      <= open_next;
      zero_seen_q <= !open_q && clear && pointers_zero;
      if (open_q && !open_next) begin
        up_q <= 1'b0;
      end else if (!open_q && clear && pointers_zero && zero_seen_q) begin
        up_q <= 1'b1;
      end
    end
  end

  assign up = up_q;

endmodule
