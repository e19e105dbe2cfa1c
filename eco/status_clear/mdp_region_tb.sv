`timescale 1ns/1ps

// Module testbench of mdp_region for the status and clear packet, against a model of the specification
module mdp_region_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cnt_valid = 1'b0;
  logic [9:0]  cnt_region = '0;
  logic        viol_pulse = 1'b0;
  logic        ssit_train_drop = 1'b0;
  logic        cfg_predict_en;
  logic        cfg_train_en;
  logic        ssit_sweep_start;
  logic        ssit_sweep_busy = 1'b0;
  logic        region_init_busy;
  logic        cfgq_valid = 1'b0;
  logic [63:0] cfgq_data = '0;
  logic        cfgq_pop;
  logic        hintq_push;
  logic [63:0] hintq_data;
  logic        hintq_full = 1'b0;
  logic        link_open_core = 1'b0;

  mdp_region dut (.*);

  localparam logic [7:0] OP_THRESHOLD    = 8'h01;
  localparam logic [7:0] OP_REGION_SWEEP = 8'h05;
  localparam logic [7:0] OP_STATUS       = 8'h06;
  localparam logic [7:0] OP_IGNORED      = 8'h07;
  localparam logic [7:0] OP_STATUS_CLEAR = 8'h08;
  localparam int         TOP             = 65535;

  // Model of the specification
  int  edge_no = 0;
  int  count_q = 0;
  int  count_t = 0;
  int  count_v = 0;
  int  queue[$];
  bit  rmw = 1'b0;
  int  rmw_region = 0;
  int  sweep_from = -1000;
  int  threshold = 4;
  int  region_count [1024];
  bit  region_hinted [1024];
  bit  link_before = 1'b0;

  // What the model decided at the last edge
  bit  was_drop;
  bit  was_hint;
  bit  was_status;
  bit  was_clear;
  int  clear_edge = -1;
  int  status_edge = -1;
  logic [63:0] status_word;

  // Check bookkeeping
  string check = "reset";
  string first_failed = "";
  int    failures = 0;
  int    checks_run = 0;

  task automatic fail(input string what);
    failures++;
    if (first_failed == "")
      first_failed = check;
    if (failures <= 20)
      $display("FAIL %s: edge %0d: %s", check, edge_no, what);
  endtask

  task automatic require(input bit ok, input string what);
    checks_run++;
    if (!ok)
      fail(what);
  endtask

  // Configuration FIFO as the region unit sees it
  logic [63:0] packets[$];

  task automatic send(input logic [7:0] opcode, input logic [55:0] operand = '0);
    packets.push_back({opcode, operand});
  endtask

  function automatic int saturated(input int value);
    return value > TOP ? TOP : value;
  endfunction

  function automatic bit sweep_running(input int x);
    return x >= sweep_from + 1 && x <= sweep_from + 256;
  endfunction

  task automatic model_edge(output bit pop_cfg, output bit push, output logic [63:0] word,
                            output bit start, output bit pop, output bit drop);
    logic [7:0] opcode;
    bit         link_closed;
    bit         hint;
    bit         status;
    int         count_new;

    opcode = packets.size() > 0 ? packets[0][63:56] : 8'h00;
    link_closed = link_before && !link_open_core;
    start = !sweep_running(edge_no) &&
            (link_closed || (packets.size() > 0 && opcode == OP_REGION_SWEEP));
    pop = queue.size() > 0 && !rmw && !sweep_running(edge_no) && !start;
    drop = cnt_valid && (sweep_running(edge_no) || (queue.size() - int'(pop) == 4));

    hint = 1'b0;
    count_new = 0;
    if (rmw) begin
      count_new = region_count[rmw_region] == 255 ? 255 : region_count[rmw_region] + 1;
      hint = threshold != 0 && count_new >= threshold && !region_hinted[rmw_region] && !hintq_full;
    end
    status = packets.size() > 0 && (opcode == OP_STATUS || opcode == OP_STATUS_CLEAR) && !hintq_full && !hint;

    pop_cfg = 1'b0;
    if (packets.size() > 0) begin
      if (opcode == OP_REGION_SWEEP)
        pop_cfg = !sweep_running(edge_no);
      else if (opcode == OP_STATUS || opcode == OP_STATUS_CLEAR)
        pop_cfg = status;
      else
        pop_cfg = 1'b1;
    end

    push = hint || status;
    if (hint)
      word = {40'd0, 8'(count_new), 6'd0, 10'(rmw_region)};
    else
      word = {2'b01, 14'd0, 16'(count_v), 16'(count_t), 16'(count_q)};

    was_drop = drop;
    was_hint = hint;
    was_status = status;
    was_clear = status && opcode == OP_STATUS_CLEAR;
    if (status)
      status_word = word;
    if (rmw) begin
      region_count[rmw_region] = count_new;
      region_hinted[rmw_region] |= hint;
    end
  endtask

  task automatic model_commit(input bit pop_cfg, input bit start, input bit pop, input bit drop);
    logic [7:0] opcode;
    opcode = packets.size() > 0 ? packets[0][63:56] : 8'h00;

    // status counters
    if (was_clear) begin
      count_q = int'(drop);
      count_t = int'(ssit_train_drop);
      count_v = int'(viol_pulse);
      clear_edge = edge_no;
    end else begin
      count_q = saturated(count_q + int'(drop));
      count_t = saturated(count_t + int'(ssit_train_drop));
      count_v = saturated(count_v + int'(viol_pulse));
    end
    if (was_status)
      status_edge = edge_no;

    // count queue and read-modify-write
    rmw = pop;
    if (pop)
      rmw_region = queue.pop_front();
    if (cnt_valid && !drop)
      queue.push_back(int'(cnt_region));

    // sweeps clear the table; no request is popped or written while one runs
    if (start) begin
      sweep_from = edge_no;
      for (int r = 0; r < 1024; r++) begin
        region_count[r] = 0;
        region_hinted[r] = 1'b0;
      end
    end

    if (pop_cfg && opcode == OP_THRESHOLD)
      threshold = int'(packets[0][7:0]);
    if (pop_cfg)
      void'(packets.pop_front());
    link_before = link_open_core;
  endtask

  // One clock edge: the inputs are set before the call and the one-shot inputs fall after it.
  task automatic tick();
    bit pop_cfg;
    bit push;
    bit start;
    bit pop;
    bit drop;
    logic [63:0] word;

    cfgq_valid = packets.size() > 0;
    cfgq_data = packets.size() > 0 ? packets[0] : {$urandom, $urandom};
    #0.8;
    if (rst_n) begin
      model_edge(pop_cfg, push, word, start, pop, drop);
      if (cfgq_pop !== pop_cfg)
        fail($sformatf("cfgq_pop %b, expected %b", cfgq_pop, pop_cfg));
      if (hintq_push !== push)
        fail($sformatf("hintq_push %b, expected %b", hintq_push, push));
      else if (push && hintq_data !== word)
        fail($sformatf("%s word %h, expected %h", was_hint ? "hint" : "status", hintq_data, word));
    end
    #0.2;
    clk = 1'b1;
    #0.2;
    if (rst_n) begin
      model_commit(pop_cfg, start, pop, drop);
      edge_no++;
    end
    cnt_valid = 1'b0;
    viol_pulse = 1'b0;
    ssit_train_drop = 1'b0;
    #0.8;
    clk = 1'b0;
  endtask

  task automatic ticks(input int n);
    repeat (n) tick();
  endtask

  // Nothing left to carry out and no request queued
  task automatic settle();
    int guard = 0;
    while ((packets.size() > 0 || queue.size() > 0 || rmw) && guard < 2000) begin
      tick();
      guard++;
    end
    require(guard < 2000, "configuration FIFO or count queue never drained");
  endtask

  // Core reset, then the init sweep, which clears the table and the counters
  task automatic reset_block();
    rst_n = 1'b0;
    link_open_core = 1'b0;
    packets.delete();
    ticks(4);
    rst_n = 1'b1;
    link_open_core = 1'b1;
    count_q = 0;
    count_t = 0;
    count_v = 0;
    queue.delete();
    rmw = 1'b0;
    threshold = 4;
    link_before = 1'b0;
    // The init sweep writes at the first 256 edges after the release.
    sweep_from = edge_no - 1;
    for (int r = 0; r < 1024; r++) begin
      region_count[r] = 0;
      region_hinted[r] = 1'b0;
    end
    ticks(258);
    require(region_init_busy === 1'b0, "init sweep still busy 258 edges after the release");
  endtask

  // A region sweep from a packet, so that every count request drops and counts
  task automatic start_sweep();
    int guard = 0;
    send(OP_REGION_SWEEP);
    while (packets.size() > 0 && guard < 600) begin
      tick();
      guard++;
    end
    require(sweep_running(edge_no), "region sweep did not start");
  endtask

  // Events of the next edge, by counter: 0 queue drops, 1 dropped training writes, 2 violations
  task automatic event_on(input int counter);
    case (counter)
      0: begin
        require(sweep_running(edge_no), "a queue drop needs a running sweep");
        cnt_valid = 1'b1;
        cnt_region = 10'($urandom);
      end
      1: ssit_train_drop = 1'b1;
      default: viol_pulse = 1'b1;
    endcase
  endtask

  // Edge after which the next packet is carried out: the packet is offered from that edge on
  task automatic clear_at_next_edge(input bit [2:0] events);
    send(OP_STATUS_CLEAR);
    for (int c = 0; c < 3; c++)
      if (events[c])
        event_on(c);
    tick();
    require(clear_edge == edge_no - 1, "status and clear not carried out at the planned edge");
  endtask

  task automatic expect_counts(input int q, input int t, input int v, input string what);
    send(OP_STATUS);
    tick();
    require(status_edge == edge_no - 1, {"status packet not carried out at once for ", what});
    require(status_word == {2'b01, 14'd0, 16'(v), 16'(t), 16'(q)},
            $sformatf("%s: status word %h, expected queue drops %0d, training drops %0d, violations %0d",
                      what, status_word, q, t, v));
  endtask

  // Events around one status and clear edge E at low counts. early, on and late hold the events of
  // edges E - 1, E and E + 1, one bit per counter.
  task automatic low_case(input string name, input bit [2:0] early, input bit [2:0] on, input bit [2:0] late);
    int held [3];
    int left [3];
    logic [63:0] word;

    check = {"events near the status and clear edge, ", name};
    start_sweep();
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < 3 + 2 * c; n++) begin
        event_on(c);
        tick();
      end
    tick();
    for (int c = 0; c < 3; c++)
      if (early[c])
        event_on(c);
    tick();
    held[0] = count_q;
    held[1] = count_t;
    held[2] = count_v;
    clear_at_next_edge(on);
    word = {2'b01, 14'd0, 16'(held[2]), 16'(held[1]), 16'(held[0])};
    require(status_word == word, $sformatf("word %h, expected %h", status_word, word));
    for (int c = 0; c < 3; c++)
      if (late[c])
        event_on(c);
    tick();
    for (int c = 0; c < 3; c++)
      left[c] = int'(on[c]) + int'(late[c]);
    expect_counts(left[0], left[1], left[2], "counts after the restart");
    settle();
  endtask

  // Load every counter to value, through its real events, inside back-to-back region sweeps
  task automatic load_counters(input int value);
    int loaded [3];
    loaded = '{0, 0, 0};
    start_sweep();
    expect_counts(count_q, count_t, count_v, "counts before loading");
    send(OP_STATUS_CLEAR);
    tick();
    while (loaded[0] < value || loaded[1] < value || loaded[2] < value) begin
      // the next sweep packet waits behind the running sweep
      if (packets.size() == 0 && edge_no > sweep_from + 200)
        send(OP_REGION_SWEEP);
      if (loaded[0] < value && sweep_running(edge_no)) begin
        event_on(0);
        loaded[0]++;
      end
      if (loaded[1] < value) begin
        event_on(1);
        loaded[1]++;
      end
      if (loaded[2] < value) begin
        event_on(2);
        loaded[2]++;
      end
      tick();
    end
    while (packets.size() > 0)
      tick();
    if (!sweep_running(edge_no + 8))
      start_sweep();
  endtask

  task automatic high_case(input int value, input bit [2:0] on);
    int expect_value = value > TOP ? TOP : value;
    check = $sformatf("counters at %0d with events %b on the status and clear edge", expect_value, on);
    load_counters(value);
    expect_counts(expect_value, expect_value, expect_value, "loaded counts");
    tick();
    clear_at_next_edge(on);
    require(status_word == {2'b01, 14'd0, 16'(expect_value), 16'(expect_value), 16'(expect_value)},
            $sformatf("word %h, expected every count at %0d", status_word, expect_value));
    tick();
    expect_counts(int'(on[0]), int'(on[1]), int'(on[2]), "counts after the restart");
    settle();
  endtask

  initial begin : run
    logic [63:0] word;
    for (int r = 0; r < 1024; r++) begin
      region_count[r] = 0;
      region_hinted[r] = 1'b0;
    end
    reset_block();

    // status packet and ignored opcodes keep their release behaviour
    check = "status packet without restart";
    start_sweep();
    event_on(1);
    event_on(2);
    tick();
    expect_counts(0, 1, 1, "first read");
    event_on(0);
    tick();
    expect_counts(1, 1, 1, "second read");
    check = "ignored opcodes";
    send(8'h00);
    send(OP_IGNORED, 56'h55);
    tick();
    tick();
    require(packets.size() == 0, "ignored packets not taken at once");
    expect_counts(1, 1, 1, "read after the ignored packets");
    settle();

    // events of each counter on the edge before, on and after the status and clear edge
    low_case("queue drop before, training drop on, violation after", 3'b001, 3'b010, 3'b100);
    low_case("violation before, queue drop on, training drop after", 3'b100, 3'b001, 3'b010);
    low_case("training drop before, violation on, queue drop after", 3'b010, 3'b100, 3'b001);
    low_case("every event on the edge", 3'b000, 3'b111, 3'b000);
    low_case("every event before and after, none on it", 3'b111, 3'b000, 3'b111);
    low_case("no event near the edge", 3'b000, 3'b000, 3'b000);

    // counters at 65,534 and 65,535, with and without an event on the edge; 65,537 events
    // saturate at 65,535
    high_case(TOP - 1, 3'b101);
    high_case(TOP - 1, 3'b010);
    high_case(TOP + 2, 3'b101);
    high_case(TOP + 2, 3'b010);

    // a hint pushed on the edge where the packet is offered: the packet waits one edge, and the
    // events of the edge it waited count toward its word
    check = "hint push on the status and clear edge";
    settle();
    while (sweep_running(edge_no))
      tick();
    send(OP_THRESHOLD, 56'd1);
    tick();
    settle();
    expect_counts(count_q, count_t, count_v, "counts before the hint");
    cnt_valid = 1'b1;
    cnt_region = 10'd77;
    tick();
    tick();
    send(OP_STATUS_CLEAR);
    event_on(1);
    event_on(2);
    word = {2'b01, 14'd0, 16'(count_v + 1), 16'(count_t + 1), 16'(count_q)};
    tick();
    require(was_hint && !was_status, "no hint of region 77 alone on the edge");
    event_on(2);
    tick();
    require(clear_edge == edge_no - 1 && status_word == word,
            $sformatf("word %h at the edge after the hint, expected %h", status_word, word));
    tick();
    expect_counts(0, 0, 1, "counts after the restart");

    // the hint FIFO full on the edge where the packet is offered, and on the next one
    check = "full hint FIFO on the status and clear edge";
    hintq_full = 1'b1;
    send(OP_STATUS_CLEAR);
    event_on(1);
    word = {2'b01, 14'd0, 16'(count_v + 1), 16'(count_t + 1), 16'(count_q)};
    tick();
    require(!was_status, "status and clear carried out into a full FIFO");
    event_on(2);
    tick();
    hintq_full = 1'b0;
    event_on(1);
    tick();
    require(clear_edge == edge_no - 1 && status_word == word,
            $sformatf("word %h after the full FIFO, expected %h", status_word, word));
    tick();
    expect_counts(0, 1, 0, "counts after the restart");

    // a hint that meets the full FIFO is dropped, and the packet goes at the next edge
    check = "hint into a full FIFO on the status and clear edge";
    cnt_valid = 1'b1;
    cnt_region = 10'd78;
    tick();
    tick();
    hintq_full = 1'b1;
    send(OP_STATUS_CLEAR);
    event_on(2);
    word = {2'b01, 14'd0, 16'(count_v + 1), 16'(count_t), 16'(count_q)};
    tick();
    require(!was_hint && !was_status && region_hinted[78] == 1'b0, "hint or word pushed into a full FIFO");
    hintq_full = 1'b0;
    tick();
    require(clear_edge == edge_no - 1 && status_word == word,
            $sformatf("word %h after the dropped hint, expected %h", status_word, word));
    settle();

    // the packet carried out at the edge where the link close starts a sweep, and at the edge after
    check = "status and clear at the link close";
    send(OP_THRESHOLD, 56'd4);
    settle();
    for (int delay = 0; delay < 2; delay++) begin
      expect_counts(count_q, count_t, count_v, "counts before the close");
      event_on(2);
      tick();
      link_open_core = 1'b0;
      if (delay == 1)
        tick();
      clear_at_next_edge(3'b110);
      require(sweep_from == clear_edge - delay, "sweep did not start at the close");
      event_on(0);
      tick();
      expect_counts(1, 1, 1, "counts after the restart");
      link_open_core = 1'b1;
      settle();
      while (sweep_running(edge_no))
        tick();
    end

    check = "end";
    require(edge_no > 250000, "fewer edges than the loads need");
    if (failures == 0)
      $display("REGION BENCH PASS: %0d checks, %0d edges", checks_run, edge_no);
    else
      $display("REGION BENCH FAIL: %0d failures, first in check \"%s\"", failures, first_failed);
    $finish;
  end

endmodule
