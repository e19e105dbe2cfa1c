// Testbench of the link reopening after a core reset, with a late hint write pointer
module mdp_reopen_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CORE_HALF = 0.4686;
  localparam realtime UNCORE_HALF = 0.938;
  localparam int QUIET_EDGES = 40;
  localparam int DRAIN_EDGES = 400;
  localparam int REOPEN_EDGES = 200;

  logic        clk_core = 1'b0;
  logic        clk_uncore = 1'b0;
  logic        rst_core_pin_n = 1'b0;
  logic        rst_uncore_pin_n = 1'b0;
  logic        core_rst_n;
  logic        uncore_rst_n;
  logic        unc_hint_valid;
  logic        unc_hint_ready = 1'b1;
  logic [63:0] unc_hint_data;
  logic        unc_cfg_ready;
  logic        cfgq_valid;
  logic [63:0] cfgq_data;
  logic        hintq_push = 1'b0;
  logic [63:0] hintq_data = '0;
  logic        hintq_full;
  logic        link_open_core;

  // Reset synchronizers as in the top
  mdp_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  mdp_reset_sync u_uncore_reset_sync (
    .clk        (clk_uncore),
    .rst_n      (rst_uncore_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (uncore_rst_n)
  );

  mdp_uncore u_dut (
    .clk_core       (clk_core),
    .clk_uncore     (clk_uncore),
    .core_rst_n     (core_rst_n),
    .uncore_rst_n   (uncore_rst_n),
    .scan_en        (1'b0),
    .unc_hint_valid (unc_hint_valid),
    .unc_hint_ready (unc_hint_ready),
    .unc_hint_data  (unc_hint_data),
    .unc_cfg_valid  (1'b0),
    .unc_cfg_ready  (unc_cfg_ready),
    .unc_cfg_data   (64'b0),
    .cfgq_valid     (cfgq_valid),
    .cfgq_data      (cfgq_data),
    .cfgq_pop       (1'b0),
    .hintq_push     (hintq_push),
    .hintq_data     (hintq_data),
    .hintq_full     (hintq_full),
    .link_open_core (link_open_core)
  );

  // Settings
  int      trials = 500;
  int      words_per_trial = 5;
  int      seed = 1;
  int      pointer_delay_ps = 935;
  int      reset_min_ps = 7600;
  int      reset_max_ps = 7600;
  realtime pointer_delay;

  initial begin
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("words=%d", words_per_trial));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pointer_delay_ps=%d", pointer_delay_ps));
    void'($value$plusargs("reset_min_ps=%d", reset_min_ps));
    void'($value$plusargs("reset_max_ps=%d", reset_max_ps));
    pointer_delay = pointer_delay_ps / 1000.0;
  end

  // Clocks
  // One low phase of clk_uncore is stretched before each trial, which moves
  // the phase of the two clocks by a random amount.
  realtime uncore_slip = 0.0;
  bit      slip_pending = 1'b0;

  always #CORE_HALF clk_core = ~clk_core;

  initial begin
    #0.31;
    forever begin
      #UNCORE_HALF clk_uncore = 1'b1;
      #UNCORE_HALF clk_uncore = 1'b0;
      if (slip_pending) begin
        #(uncore_slip);
        slip_pending = 1'b0;
      end
    end
  end

  // Late hint write pointer
  // The constraints let the write pointer reach the first stage of its uncore
  // synchronizer up to a core period after it changes, while the up flag can
  // arrive at once. We give a copy of the pointer that transport delay and
  // force the first stage to a bench flop that samples the copy, so only this
  // crossing is late. A force on the synchronizer's input port could reach
  // the pointer flops through the port connection, which is why the stage is
  // forced instead.
  logic [3:0] pointer_late;
  logic [3:0] pointer_stage1;

  always @(u_dut.u_hint_fifo.wr_gray_q)
    pointer_late <= #(pointer_delay) u_dut.u_hint_fifo.wr_gray_q;

  always @(posedge clk_uncore)
    pointer_stage1 <= pointer_late;

  initial force u_dut.u_hint_fifo.u_wr_gray_sync.sync_stage1 = pointer_stage1;

  // Counts
  int trial = 0;
  int pushed = 0;
  int taken = 0;
  int stale_words = 0;
  int stale_trials = 0;
  int trial_stale = 0;
  int order_errors = 0;
  int lost = 0;
  int reopen_timeouts = 0;
  int closes = 0;
  int pointer_misses = 0;
  int words_left = 0;
  int serial = 0;
  bit random_ready = 1'b0;
  logic [63:0] expected[$];

  function automatic int draw(int range);
    return int'($unsigned($random(seed)) % range);
  endfunction

  // Hint words carry the trial in bits 63:62 and 47:32, so a word left over
  // from an earlier trial is told apart from a late one of this trial.
  function automatic logic [63:0] hint_word(int trial_number, int word_number);
    return {2'(trial_number), 14'b0, 16'(trial_number), 32'(word_number)};
  endfunction

  function automatic logic [3:0] gray(int count);
    logic [3:0] binary = 4'(count);
    return binary ^ (binary >> 1);
  endfunction

  // Core side pushes
  always @(posedge clk_core) begin
    if (hintq_push && !hintq_full) begin
      expected.push_back(hintq_data);
      pushed++;
      words_left--;
      serial++;
    end
    if (words_left > 0 && draw(4) != 0) begin
      hintq_push <= 1'b1;
      hintq_data <= hint_word(trial, serial);
    end else begin
      hintq_push <= 1'b0;
    end
  end

  // Uncore side takes
  always @(posedge clk_uncore) begin
    if (unc_hint_valid && unc_hint_ready) begin
      taken++;
      if (expected.size() == 0 || unc_hint_data[47:32] !== 16'(trial)) begin
        stale_words++;
        if (trial_stale == 0)
          stale_trials++;
        trial_stale++;
        if (stale_words <= 5)
          $display("stale word in trial %0d at %0t: %h", trial, $realtime, unc_hint_data);
      end else begin
        if (unc_hint_data !== expected[0]) begin
          order_errors++;
          if (order_errors <= 5)
            $display("word out of order in trial %0d at %0t: %h, expected %h", trial, $realtime,
                     unc_hint_data, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
    unc_hint_ready <= random_ready ? (draw(4) != 0) : 1'b1;
  end

  // Margin of the hazard
  // The time from the pointer clear to the first uncore edge that samples the
  // core up flag. A pointer delay beyond it lets that edge see the old pointer.
  realtime clear_time = 0.0;
  realtime up_margin;
  realtime least_margin = 1.0e6;
  bit      up_sampled = 1'b0;

  always @(u_dut.u_hint_fifo.wr_gray_q)
    if (trial > 0 && u_dut.u_hint_fifo.wr_gray_q === 4'b0000)
      clear_time = $realtime;

  always @(posedge clk_uncore) begin
    if (u_dut.core_up !== 1'b1) begin
      up_sampled <= 1'b0;
    end else if (!up_sampled && trial > 0) begin
      up_sampled <= 1'b1;
      up_margin = $realtime - clear_time;
      if (up_margin < least_margin)
        least_margin = up_margin;
    end
  end

  always @(negedge u_dut.uncore_open_q)
    if (trial > 0)
      closes++;

  task automatic wait_uncore_edges(int count);
    repeat (count) @(posedge clk_uncore);
  endtask

  // Trials
  initial begin
    int edges;

    #20 rst_core_pin_n = 1'b1;
    rst_uncore_pin_n = 1'b1;

    // Trial 0 is the first opening, and every later trial starts with a core reset
    for (trial = 0; trial <= trials; trial++) begin
      trial_stale = 0;

      // phase of the clocks and of the reset pulse
      if (trial > 0) begin
        uncore_slip = draw(18760) / 10000.0;
        slip_pending = 1'b1;
        wait (!slip_pending);
        #(draw(37520) / 10000.0);
        if (u_dut.u_hint_fifo.wr_gray_q !== gray(words_per_trial))
          pointer_misses++;
        rst_core_pin_n = 1'b0;
        #((reset_min_ps + draw(reset_max_ps - reset_min_ps + 1)) / 1000.0);
        rst_core_pin_n = 1'b1;
      end

      // reopen
      edges = 0;
      while (!(link_open_core && u_dut.uncore_open_q) && edges < REOPEN_EDGES) begin
        @(posedge clk_uncore);
        edges++;
      end
      if (edges == REOPEN_EDGES) begin
        reopen_timeouts++;
        $display("link did not reopen in trial %0d", trial);
      end

      // nothing pushed yet, so nothing may be offered
      wait_uncore_edges(QUIET_EDGES);

      // words pushed after the reopen, in order and all delivered
      random_ready = 1'b1;
      words_left = words_per_trial;
      edges = 0;
      while ((words_left > 0 || expected.size() > 0) && edges < DRAIN_EDGES) begin
        @(posedge clk_uncore);
        edges++;
      end
      if (words_left > 0 || expected.size() > 0) begin
        lost += words_left + expected.size();
        $display("trial %0d: %0d words not pushed and %0d not delivered", trial, words_left, expected.size());
        words_left = 0;
        expected.delete();
      end
      random_ready = 1'b0;
      wait_uncore_edges(4);
    end

    $display("REOPEN trials %0d pointer delay %0d ps reset %0d to %0d ps closes %0d pushed %0d taken %0d stale words %0d in %0d trials order errors %0d lost %0d reopen time-outs %0d pointer misses %0d least margin %0d ps",
             trials, pointer_delay_ps, reset_min_ps, reset_max_ps, closes, pushed, taken, stale_words, stale_trials, order_errors, lost,
             reopen_timeouts, pointer_misses, int'(least_margin * 1000.0));
    if (stale_words == 0 && order_errors == 0 && lost == 0 && reopen_timeouts == 0 && pointer_misses == 0 &&
        closes == trials && pushed == (trials + 1) * words_per_trial) begin
      $display("REOPEN PASS");
    end else begin
      $error("the link offered stale, misordered or no words after a reopen");
      $display("REOPEN FAIL");
    end
    $finish;
  end

endmodule
