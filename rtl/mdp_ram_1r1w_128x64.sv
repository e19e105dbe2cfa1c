// 128 x 64 register file, one read and one masked write port on one clock

module mdp_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_row),
    .rdata_out (rd_data),
    .wen_in    (wr_en),
    .waddr_in  (wr_row),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
