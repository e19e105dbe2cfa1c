`timescale 1ns/1ps

// The directed cases at other load-queue depths
module mdp_depth_tb #(
  parameter int DEPTH = 32
);

  localparam string CASE_DIR = DEPTH == 32 ? "tests/cases/depth32/" :
                               DEPTH == 76 ? "tests/cases/depth76/" :
                               DEPTH == 96 ? "tests/cases/depth96/" : "tests/cases/no_depth_cases/";

`include "mdp_tb_body.svh"

  mdp #(.LQ_DEPTH(DEPTH)) dut (.*);

endmodule
