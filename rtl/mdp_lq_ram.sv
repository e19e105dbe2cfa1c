// Load PC, region and slot of every load-queue entry, even positions in bank 0

module mdp_lq_ram (
  input  logic        clk,

  input  logic [1:0]  wr_valid,
  input  logic [13:0] wr_pos,
  input  logic [95:0] wr_pc,
  input  logic [9:0]  wr_region,
  input  logic [1:0]  wr_slot,

  input  logic        rd_valid,
  input  logic [6:0]  rd_pos,
  output logic [47:0] rd_pc,
  output logic [9:0]  rd_region,
  output logic        rd_slot
);

  logic [63:0] row_data [2];
  logic        rd_bank_q;

  // The two positions written at one edge are neighbours, so they fall in
  // different banks.
  for (genvar b = 0; b < 2; b++) begin : bank
    logic       write_first;
    logic       write_second;
    logic [6:0] write_pos;

    assign write_first = wr_valid[0] && (wr_pos[0] == b[0]);
    assign write_second = wr_valid[1] && (wr_pos[7] == b[0]);
    assign write_pos = write_first ? wr_pos[6:0] : wr_pos[13:7];

    mdp_ram_1r1w_128x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_valid && (rd_pos[0] == b[0])),
      .rd_row  ({1'b0, rd_pos[6:1]}),
      .rd_data (row_data[b]),
      .wr_en   (write_first || write_second),
      .wr_row  ({1'b0, write_pos[6:1]}),
      .wr_data (write_first ? {5'b0, wr_slot[0], wr_region, wr_pc[47:0]}
                            : {5'b0, wr_slot[1], wr_region, wr_pc[95:48]}),
      .wr_mask ({64{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_bank_q <= rd_pos[0];
    end
  end

  assign rd_pc = row_data[rd_bank_q][47:0];
  assign rd_region = row_data[rd_bank_q][57:48];
  assign rd_slot = row_data[rd_bank_q][58];

endmodule
