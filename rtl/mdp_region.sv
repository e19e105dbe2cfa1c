// Region table, violation counting, hints and the configuration registers.
//
// Count requests wait in a queue of four in front of four single-port banks.
// The oldest is popped when the port is free, its row is read at that edge and
// written with the count plus one at the next, and a hint goes to the link
// when the new count reaches the threshold. Configuration packets are carried
// out one at a time from the head of the configuration FIFO. A sweep clears
// the table after reset, on request, and when the link closes.

module mdp_region (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cnt_valid,
  input  logic [9:0]  cnt_region,
  input  logic        viol_pulse,
  input  logic        ssit_train_drop,

  output logic        cfg_predict_en,
  output logic        cfg_train_en,
  output logic        ssit_sweep_start,
  input  logic        ssit_sweep_busy,
  output logic        region_init_busy,

  input  logic        cfgq_valid,
  input  logic [63:0] cfgq_data,
  output logic        cfgq_pop,
  output logic        hintq_push,
  output logic [63:0] hintq_data,
  input  logic        hintq_full,
  input  logic        link_open_core
);

  localparam logic [7:0] OP_THRESHOLD    = 8'h01;
  localparam logic [7:0] OP_ENABLES      = 8'h02;
  localparam logic [7:0] OP_CLEAR_REGION = 8'h03;
  localparam logic [7:0] OP_SSIT_SWEEP   = 8'h04;
  localparam logic [7:0] OP_REGION_SWEEP = 8'h05;
  localparam logic [7:0] OP_STATUS       = 8'h06;

  logic       sweep_q;
  logic       sweep_init_q;
  logic [7:0] sweep_row_q;
  logic       sweep_start;
  logic       rmw_q;
  logic [9:0] rmw_region_q;
  logic       pop;
  logic       clear_go;
  logic       hint_push;
  logic       status_go;

  // Packet decode
  logic [7:0] opcode;
  logic       op_clear_region;
  logic       op_ssit_sweep;
  logic       op_region_sweep;
  logic       op_status;
  logic       ssit_sweep_go;
  logic       region_sweep_go;
  logic       packet_done;
  logic       ssit_sweep_start_q;

  assign opcode          = cfgq_data[63:56];
  assign op_clear_region = cfgq_valid && (opcode == OP_CLEAR_REGION);
  assign op_ssit_sweep   = cfgq_valid && (opcode == OP_SSIT_SWEEP);
  assign op_region_sweep = cfgq_valid && (opcode == OP_REGION_SWEEP);
  assign op_status       = cfgq_valid && (opcode == OP_STATUS);

  // The start pulse is a flop, and the sweep reports busy one edge later, so
  // a second sweep packet also waits for the pulse itself.
  assign ssit_sweep_go   = op_ssit_sweep && !ssit_sweep_busy && !ssit_sweep_start_q;
  assign region_sweep_go = op_region_sweep && !sweep_q;

  always_comb begin
    packet_done = cfgq_valid;
    if (op_clear_region) begin
      packet_done = clear_go;
    end else if (op_ssit_sweep) begin
      packet_done = ssit_sweep_go;
    end else if (op_region_sweep) begin
      packet_done = region_sweep_go;
    end else if (op_status) begin
      packet_done = status_go;
    end
  end

  assign cfgq_pop = packet_done;

  // Configuration registers
  logic [7:0] threshold_q;
  logic       predict_en_q;
  logic       train_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_q        <= 8'd4;
      predict_en_q       <= 1'b1;
      train_en_q         <= 1'b1;
      ssit_sweep_start_q <= 1'b0;
    end else begin
      if (cfgq_valid && (opcode == OP_THRESHOLD)) begin
        threshold_q <= cfgq_data[7:0];
      end
      if (cfgq_valid && (opcode == OP_ENABLES)) begin
        predict_en_q <= cfgq_data[0];
        train_en_q   <= cfgq_data[1];
      end
      ssit_sweep_start_q <= ssit_sweep_go;
    end
  end

  assign cfg_predict_en   = predict_en_q;
  assign cfg_train_en     = train_en_q;
  assign ssit_sweep_start = ssit_sweep_start_q;

  // Region-table sweep
  // The sweep resets into its running state, so the init sweep starts on its
  // own once the reset is released. A close of the link while a sweep runs
  // needs no restart, because no count is written while a sweep runs.
  logic link_open_prev_q;
  logic link_closed;

  assign link_closed = link_open_prev_q && !link_open_core;
  assign sweep_start = !sweep_q && (link_closed || region_sweep_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_open_prev_q <= 1'b0;
      sweep_q          <= 1'b1;
      sweep_init_q     <= 1'b1;
      sweep_row_q      <= '0;
    end else begin
      link_open_prev_q <= link_open_core;
      if (sweep_start) begin
        sweep_q     <= 1'b1;
        sweep_row_q <= '0;
      end else if (sweep_q) begin
        sweep_row_q <= sweep_row_q + 8'd1;
        if (sweep_row_q == 8'd255) begin
          sweep_q      <= 1'b0;
          sweep_init_q <= 1'b0;
        end
      end
    end
  end

  assign region_init_busy = sweep_init_q;

  // Count queue
  // A push is dropped while a sweep runs, or when four requests remain after
  // the pop of the same edge.
  logic [3:0][9:0] queue_q;
  logic [1:0]      head_q;
  logic [2:0]      count_q;
  logic [1:0]      tail;
  logic            push;
  logic            push_drop;

  assign pop       = (count_q != 3'd0) && !rmw_q && !sweep_q && !sweep_start;
  assign push_drop = cnt_valid && (sweep_q || ((count_q == 3'd4) && !pop));
  assign push      = cnt_valid && !push_drop;
  assign tail      = head_q + count_q[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      count_q <= '0;
    end else begin
      head_q  <= head_q + 2'(pop);
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[tail] <= cnt_region;
    end
  end

  // Read-modify-write
  logic [3:0][63:0] bank_rd_data;
  logic [63:0]      rmw_old;
  logic [7:0]       count_new;
  logic             hinted_new;
  logic             hint_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_q <= 1'b0;
    end else begin
      rmw_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rmw_region_q <= queue_q[head_q];
    end
  end

  assign rmw_old    = bank_rd_data[rmw_region_q[1:0]];
  assign count_new  = (rmw_old[7:0] == 8'hff) ? 8'hff : rmw_old[7:0] + 8'd1;
  assign hint_due   = (threshold_q != 8'd0) && (count_new >= threshold_q) && !rmw_old[8];
  assign hint_push  = rmw_q && hint_due && !hintq_full;
  assign hinted_new = rmw_old[8] || hint_push;

  // Clear region
  // The packet takes the port only at an edge where the queue is empty.
  assign clear_go = op_clear_region && (count_q == 3'd0) && !rmw_q && !sweep_q;

  // Banks
  logic [7:0]  port_row;
  logic [63:0] port_wr_data;
  logic        port_we;

  always_comb begin
    if (sweep_q) begin
      port_row = sweep_row_q;
    end else if (rmw_q) begin
      port_row = rmw_region_q[9:2];
    end else if (clear_go) begin
      port_row = cfgq_data[9:2];
    end else begin
      port_row = queue_q[head_q][9:2];
    end
  end

  assign port_we      = sweep_q || rmw_q || clear_go;
  assign port_wr_data = rmw_q ? {55'd0, hinted_new, count_new} : 64'd0;

  for (genvar b = 0; b < 4; b++) begin : bank
    logic enable;

    assign enable = sweep_q
                 || (rmw_q && (rmw_region_q[1:0] == 2'(b)))
                 || (clear_go && (cfgq_data[1:0] == 2'(b)))
                 || (pop && (queue_q[head_q][1:0] == 2'(b)));

    mdp_ram_1p_256x64 u_ram (
      .clk     (clk),
      .en      (enable),
      .we      (port_we),
      .row     (port_row),
      .wr_data (port_wr_data),
      .rd_data (bank_rd_data[b])
    );
  end

  // Status counters
  logic [15:0] queue_drops_q;
  logic [15:0] train_drops_q;
  logic [15:0] violations_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_drops_q <= '0;
      train_drops_q <= '0;
      violations_q  <= '0;
    end else begin
      if (push_drop && (queue_drops_q != 16'hffff)) begin
        queue_drops_q <= queue_drops_q + 16'd1;
      end
      if (ssit_train_drop && (train_drops_q != 16'hffff)) begin
        train_drops_q <= train_drops_q + 16'd1;
      end
      if (viol_pulse && (violations_q != 16'hffff)) begin
        violations_q <= violations_q + 16'd1;
      end
    end
  end

  // Hint FIFO
  // A hint of the read-modify-write goes first, so a status word waits for an
  // edge without one.
  assign status_go  = op_status && !hintq_full && !hint_push;
  assign hintq_push = hint_push || status_go;

  always_comb begin
    if (hint_push) begin
      hintq_data = {40'd0, count_new, 6'd0, rmw_region_q};
    end else begin
      hintq_data = {2'b01, 14'd0, violations_q, train_drops_q, queue_drops_q};
    end
  end

endmodule
