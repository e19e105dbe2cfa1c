// Reset synchronizer: asynchronous assertion, release after two edges

module mdp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Scan modes hand every reset to the tester. Written as an AND-OR rather
  // than a mux: a glitch-free mux keeps a term of rst_n alone, which in
  // mission mode would let the raw pin reach every reset load. rst_n low
  // clears reset_stage2 at once, so both forms give the same output.
  assign rst_sync_n = reset_stage2 || (test_mode && rst_n);

endmodule
