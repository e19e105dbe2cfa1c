`timescale 1ns/1ps

// Self-checking testbench of mdp at its default load-queue depth
module mdp_tb;

  localparam int DEPTH = 72;
  localparam string CASE_DIR = "tests/cases/";

`include "mdp_tb_body.svh"

  mdp dut (.*);

endmodule
