// Store-set table: eight register-file banks of 128 rows, two per bundle slot.
//
// Each slot reads one bank of its pair every cycle. The banks register the row
// at the edge after the hash, and we register the bank and byte choice beside
// them, so the entry is selected in the next cycle. Training writes one byte
// through the write mask. A sweep clears all banks in parallel, after every
// core reset and on request, and training writes that meet a sweep are dropped.

module mdp_ssit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  lk_valid,
  input  logic [43:0] lk_hash,
  output logic [31:0] lk_entry,

  input  logic [1:0]  tw_valid,
  input  logic [5:0]  tw_bank,
  input  logic [13:0] tw_row,
  input  logic [5:0]  tw_byte,
  input  logic [15:0] tw_data,

  input  logic        ssit_sweep_start,
  output logic        ssit_sweep_busy,
  output logic        ssit_init_busy,
  output logic        ssit_train_drop
);

  localparam int SLOTS = 4;
  localparam int BANKS = 8;

  // Sweep
  // The sweep state resets into sweeping, so the init sweep runs by itself
  // once the reset is released.
  logic       sweep_busy_q;
  logic       sweep_init_q;
  logic [6:0] sweep_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy_q <= 1'b1;
      sweep_init_q <= 1'b1;
      sweep_row_q  <= '0;
    end else if (ssit_sweep_start) begin
      sweep_busy_q <= 1'b1;
      sweep_row_q  <= '0;
    end else if (sweep_busy_q) begin
      sweep_row_q <= sweep_row_q + 7'd1;
      if (sweep_row_q == 7'd127) begin
        sweep_busy_q <= 1'b0;
        sweep_init_q <= 1'b0;
      end
    end
  end

  assign ssit_sweep_busy = sweep_busy_q;
  assign ssit_init_busy  = sweep_busy_q && sweep_init_q;
  assign ssit_train_drop = sweep_busy_q && |tw_valid;

  // Entry select flops
  logic [SLOTS-1:0]      bank_select_q;
  logic [SLOTS-1:0][2:0] byte_select_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      bank_select_q[s] <= lk_hash[11*s + 10];
      byte_select_q[s] <= lk_hash[11*s +: 3];
    end
  end

  // Banks
  logic [BANKS-1:0][63:0] rd_data;

  for (genvar k = 0; k < BANKS; k++) begin : bank
    localparam int SLOT = k / 2;
    localparam int PORT = k / 4;

    logic        rd_en;
    logic        wr_en;
    logic [6:0]  wr_row;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;
    logic        train_hit;

    assign rd_en = lk_valid[SLOT] && (lk_hash[11*SLOT + 10] == 1'(k % 2));

    // Store banks take training port 0 and load banks port 1
    assign train_hit = tw_valid[PORT] && (tw_bank[3*PORT +: 3] == 3'(k));

    always_comb begin
      if (sweep_busy_q) begin
        wr_en   = 1'b1;
        wr_row  = sweep_row_q;
        wr_data = '0;
        wr_mask = '1;
      end else begin
        wr_en   = train_hit;
        wr_row  = tw_row[7*PORT +: 7];
        wr_data = {8{tw_data[8*PORT +: 8]}};
        wr_mask = 64'hff << (8 * tw_byte[3*PORT +: 3]);
      end
    end

    mdp_ram_1r1w_128x64 u_ram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_row  (lk_hash[11*SLOT + 3 +: 7]),
      .rd_data (rd_data[k]),
      .wr_en   (wr_en),
      .wr_row  (wr_row),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );
  end

  // Bank and byte select
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic [63:0] row;

    assign row = bank_select_q[s] ? rd_data[2*s + 1] : rd_data[2*s];
    assign lk_entry[8*s +: 8] = row[8*byte_select_q[s] +: 8];
  end

endmodule
