// Issue port: pin flops of the bundle (P0), the two ready flops and the load
// queue occupancy behind iss_ld_ready.
//
// A bundle is taken at an edge when iss_ready was high, and when it holds a
// load, iss_ld_ready as well. We count the loads taken minus the loads that
// the load queue reports removed one cycle earlier, and raise iss_ld_ready only
// while two entries stay free after the bundle that may be taken next.

module mdp_issue #(
  parameter int LQ_DEPTH = 80
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  iss_ld_valid,
  input  logic [95:0] iss_ld_pc,
  input  logic [19:0] iss_ld_seq,
  input  logic [1:0]  iss_st_valid,
  input  logic [95:0] iss_st_pc,
  input  logic [19:0] iss_st_seq,
  input  logic [9:0]  iss_region,
  output logic        iss_ready,
  output logic        iss_ld_ready,

  output logic        p0_valid,
  output logic [1:0]  p0_ld_valid,
  output logic [95:0] p0_ld_pc,
  output logic [19:0] p0_ld_seq,
  output logic [1:0]  p0_st_valid,
  output logic [95:0] p0_st_pc,
  output logic [19:0] p0_st_seq,
  output logic [9:0]  p0_region,

  input  logic [6:0]  lq_removed,
  input  logic        ssit_init_busy,
  input  logic        region_init_busy
);

  // Seven bits hold every depth up to 96 plus the two loads of a bundle
  localparam int COUNT_WIDTH = 7;
  localparam logic [COUNT_WIDTH-1:0] ROOM_LIMIT = COUNT_WIDTH'(LQ_DEPTH - 2);

  logic                   ready_q;
  logic                   ld_ready_q;
  logic [COUNT_WIDTH-1:0] occupancy_q;

  // Acceptance
  logic has_load;
  logic has_store;
  logic accept;

  assign has_load  = |iss_ld_valid;
  assign has_store = |iss_st_valid;
  assign accept    = ready_q && (has_store || has_load) && (!has_load || ld_ready_q);

  // P0 flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid    <= 1'b0;
      p0_ld_valid <= '0;
      p0_st_valid <= '0;
    end else begin
      p0_valid    <= accept;
      p0_ld_valid <= accept ? iss_ld_valid : 2'b00;
      p0_st_valid <= accept ? iss_st_valid : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    p0_ld_pc  <= iss_ld_pc;
    p0_ld_seq <= iss_ld_seq;
    p0_st_pc  <= iss_st_pc;
    p0_st_seq <= iss_st_seq;
    p0_region <= iss_region;
  end

  // Occupancy
  // The count after removals and its three possible successors come from
  // flops and settle early, so the issue pins only pick one of them. Loads
  // are taken exactly when iss_ld_ready was high (it is never high without
  // iss_ready), since a bundle without a load adds none.
  logic [COUNT_WIDTH-1:0]      occupancy_base;
  logic [2:0][COUNT_WIDTH-1:0] occupancy_after;
  logic [2:0]                  room_after;
  logic [COUNT_WIDTH-1:0]      occupancy_next;
  logic                        room_next;
  logic [1:0]                  loads_taken;
  logic                        ready_next;

  assign occupancy_base = occupancy_q - lq_removed;

  for (genvar n = 0; n < 3; n++) begin : after
    assign occupancy_after[n] = occupancy_base + COUNT_WIDTH'(n);
    assign room_after[n]      = occupancy_after[n] <= ROOM_LIMIT;
  end

  assign loads_taken = ld_ready_q ? 2'(iss_ld_valid[0]) + 2'(iss_ld_valid[1]) : 2'd0;

  always_comb begin
    case (loads_taken)
      2'd0: begin
        occupancy_next = occupancy_after[0];
        room_next      = room_after[0];
      end
      2'd1: begin
        occupancy_next = occupancy_after[1];
        room_next      = room_after[1];
      end
      default: begin
        occupancy_next = occupancy_after[2];
        room_next      = room_after[2];
      end
    endcase
  end

  assign ready_next = !(ssit_init_busy || region_init_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
      ready_q     <= 1'b0;
      ld_ready_q  <= 1'b0;
    end else begin
      occupancy_q <= occupancy_next;
      ready_q     <= ready_next;
      ld_ready_q  <= ready_next && room_next;
    end
  end

  // Both readies fall with the reset itself, ahead of the next edge
  assign iss_ready    = ready_q && rst_n;
  assign iss_ld_ready = ld_ready_q && rst_n;

endmodule
