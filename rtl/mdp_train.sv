// Store-set training and violation count for every reported rollback. The
// rollback flops name the load's position, whose PC, region and slot arrive from
// the load-queue regfiles in the same cycle, and the training writes and count
// request are flopped at the edge where the core samples the rollback.

module mdp_train (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_train_en,

  input  logic        vio_valid,
  input  logic [6:0]  vio_pos,
  input  logic [47:0] vio_store_pc,
  input  logic [7:0]  vio_store_ssid,
  input  logic        vio_store_port,

  input  logic [47:0] ram_rd_pc,
  input  logic [9:0]  ram_rd_region,
  input  logic        ram_rd_slot,
  output logic [6:0]  lq_rd_pos,
  input  logic [7:0]  lq_rd_ssid,

  output logic [1:0]  tw_valid,
  output logic [5:0]  tw_bank,
  output logic [13:0] tw_row,
  output logic [5:0]  tw_byte,
  output logic [15:0] tw_data,
  output logic        cnt_valid,
  output logic [9:0]  cnt_region,
  output logic        viol_pulse
);

  function automatic logic [10:0] table_hash(input logic [47:0] pc);
    return pc[12:2] ^ pc[23:13] ^ pc[34:24] ^ pc[45:35] ^ {9'b0, pc[47:46]};
  endfunction

  function automatic logic [6:0] new_set(input logic [47:0] pc);
    return pc[8:2] ^ pc[15:9] ^ pc[22:16] ^ pc[29:23] ^ pc[36:30] ^ pc[43:37] ^ {3'b0, pc[47:44]};
  endfunction

  assign lq_rd_pos = vio_pos;

  // Set merge
  logic [10:0] store_hash;
  logic [10:0] load_hash;
  logic        load_set_valid;
  logic        store_set_valid;
  logic [6:0]  load_set;
  logic [6:0]  store_set;
  logic        write_store;
  logic        write_load;
  logic [6:0]  store_new_set;
  logic [6:0]  load_new_set;

  assign store_hash = table_hash(vio_store_pc);
  assign load_hash = table_hash(ram_rd_pc);
  assign load_set_valid = lq_rd_ssid[7];
  assign load_set = lq_rd_ssid[6:0];
  assign store_set_valid = vio_store_ssid[7];
  assign store_set = vio_store_ssid[6:0];

  always_comb begin
    write_store = 1'b0;
    write_load = 1'b0;
    store_new_set = load_set;
    load_new_set = store_set;
    if (!load_set_valid && !store_set_valid) begin
      write_store = 1'b1;
      write_load = 1'b1;
      store_new_set = new_set(vio_store_pc);
      load_new_set = new_set(vio_store_pc);
    end else if (!store_set_valid) begin
      write_store = 1'b1;
    end else if (!load_set_valid) begin
      write_load = 1'b1;
    end else if (load_set > store_set) begin
      write_load = 1'b1;
    end else if (store_set > load_set) begin
      write_store = 1'b1;
    end
  end

  // Flops at the sampling edge
  logic gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_valid <= 2'b00;
      cnt_valid <= 1'b0;
    end else begin
      tw_valid <= {write_load, write_store} & {2{vio_valid && cfg_train_en}};
      cnt_valid <= vio_valid;
    end
  end

  mdp_clock_gate u_gate (
    .clk     (clk),
    .en      (vio_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign viol_pulse = cnt_valid;

  // Store slot k owns banks 2k and 2k + 1, load slot k banks 4 + 2k and 5 + 2k
  logic [1:0] load_bank_q;
  logic [1:0] store_bank_q;
  logic [6:0] load_set_q;
  logic [6:0] store_set_q;

  always_ff @(posedge gclk) begin
    load_bank_q <= {ram_rd_slot, load_hash[10]};
    store_bank_q <= {vio_store_port, store_hash[10]};
    tw_row <= {load_hash[9:3], store_hash[9:3]};
    tw_byte <= {load_hash[2:0], store_hash[2:0]};
    load_set_q <= load_new_set;
    store_set_q <= store_new_set;
    cnt_region <= ram_rd_region;
  end

  assign tw_bank = {1'b1, load_bank_q, 1'b0, store_bank_q};
  assign tw_data = {1'b1, load_set_q, 1'b1, store_set_q};

endmodule
