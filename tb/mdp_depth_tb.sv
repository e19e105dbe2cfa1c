`timescale 1ns/1ps

// The directed cases at the smallest and largest accepted load-queue depths
module mdp_depth_tb #(
  parameter int DEPTH = 32
);

  localparam string CASE_DIR = DEPTH == 32 ? "tests/cases/depth32/" : "tests/cases/depth96/";

`include "mdp_tb_body.svh"

  mdp #(.LQ_DEPTH(DEPTH)) dut (.*);

endmodule
