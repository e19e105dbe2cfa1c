// Bench body shared by mdp_tb and mdp_depth_tb, which set DEPTH and CASE_DIR

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_uncore = 1'b0;
  logic        rst_uncore_n = 1'b0;
  logic [1:0]  iss_ld_valid = '0;
  logic [95:0] iss_ld_pc = '0;
  logic [19:0] iss_ld_seq = '0;
  logic [1:0]  iss_st_valid = '0;
  logic [95:0] iss_st_pc = '0;
  logic [19:0] iss_st_seq = '0;
  logic [9:0]  iss_region = '0;
  logic        iss_ready;
  logic        iss_ld_ready;
  logic [1:0]  prd_ld_valid;
  logic [1:0]  prd_ld_wait;
  logic [19:0] prd_ld_store_seq;
  logic [1:0]  prd_st_valid;
  logic [15:0] prd_st_ssid;
  logic [1:0]  lda_valid = '0;
  logic [19:0] lda_seq = '0;
  logic [87:0] lda_addr = '0;
  logic [15:0] lda_mask = '0;
  logic [1:0]  sta_valid = '0;
  logic [19:0] sta_seq = '0;
  logic [87:0] sta_addr = '0;
  logic [15:0] sta_mask = '0;
  logic [95:0] sta_pc = '0;
  logic [15:0] sta_ssid = '0;
  logic        rbk_valid;
  logic [9:0]  rbk_load_seq;
  logic [9:0]  rbk_store_seq;
  logic        cmt_commit_valid = 1'b0;
  logic [9:0]  cmt_commit_seq = '0;
  logic        cmt_flush_valid = 1'b0;
  logic [9:0]  cmt_flush_seq = '0;
  logic        unc_hint_valid;
  logic        unc_hint_ready = 1'b0;
  logic [63:0] unc_hint_data;
  logic        unc_cfg_valid = 1'b0;
  logic        unc_cfg_ready;
  logic [63:0] unc_cfg_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // case file
  typedef struct packed {
    int          cycle;
    byte         kind;
    logic [10:0][63:0] f;
  } event_t;

  event_t stim[$];
  event_t expect_q[$];
  event_t ctrl[$];
  logic [63:0] hints[$];
  int end_cycle = -1;
  int measure_from = -1;
  int measure_to = -1;
  int full_from = -1;
  int full_to = -1;
  int file_depth = 0;

  real period_core = 0.9372;
  real period_uncore = 1.876;
  real next_uncore_rise = 0.0;
  real next_core_rise = 0.0;

  int   core_reset_at = -1;
  int   core_reset_len = 0;
  int   core_reset_mode = 0;
  int errors = 0;
  int cycle = 0;
  bit running = 1'b0;
  bit finished = 1'b0;

  task automatic fail_now(input string why);
    $display("BENCH FAIL: %s", why);
    $error("%s", why);
    $finish;
  endtask

  task automatic mismatch(input string what);
    errors++;
    $display("MISMATCH %s", what);
    if (errors >= 10)
      fail_now("too many mismatches");
  endtask

  // fields after the record letter: a decimal cycle, then hexadecimal values
  function automatic int split_fields(input string line, output int cyc, output logic [63:0] v [11]);
    int n = 0;
    int i = 1;
    int start;
    string token;
    logic [63:0] value;
    cyc = -1;
    for (int k = 0; k < 11; k++)
      v[k] = '0;
    while (i < line.len()) begin
      while (i < line.len() && (line[i] == " " || line[i] == "\n" || line[i] == "\r"))
        i++;
      if (i >= line.len())
        break;
      start = i;
      while (i < line.len() && line[i] != " " && line[i] != "\n" && line[i] != "\r")
        i++;
      token = line.substr(start, i - 1);
      if (n == 0) begin
        if ($sscanf(token, "%d", cyc) != 1)
          return -1;
      end else if (n <= 11) begin
        if ($sscanf(token, "%h", value) != 1)
          return -1;
        v[n - 1] = value;
      end else begin
        return -1;
      end
      n++;
    end
    return n;
  endfunction

  task automatic read_case(input string path);
    int fd;
    int n;
    string line;
    event_t ev;
    byte kind;
    int cyc;
    logic [63:0] v [11];
    fd = $fopen(path, "r");
    if (fd == 0)
      fail_now({"cannot open case file ", path});
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 2 || line[0] == "#")
        continue;
      kind = line[0];
      for (int i = 0; i < 11; i++)
        v[i] = '0;
      if (kind == "H") begin
        n = split_fields(line, cyc, v);
        if (n != 2)
          fail_now({"unparsed line: ", line});
        hints.push_back(v[0]);
        continue;
      end
      if (kind == "D") begin
        n = split_fields(line, file_depth, v);
        if (n != 1)
          fail_now({"unparsed line: ", line});
        continue;
      end
      n = split_fields(line, cyc, v);
      if (n < 1)
        fail_now({"unparsed line: ", line});
      ev.cycle = cyc;
      ev.kind = kind;
      for (int i = 0; i < 11; i++)
        ev.f[i] = v[i];
      case (kind)
        "I", "L", "S", "C", "F": stim.push_back(ev);
        "P", "B", "R": expect_q.push_back(ev);
        "X", "U", "K", "W": ctrl.push_back(ev);
        "M": begin
          measure_from = int'(v[0]);
          measure_to = int'(v[1]);
        end
        "G": begin
          full_from = cyc;
          full_to = int'(v[0]);
        end
        "E": end_cycle = cyc;
        default: fail_now({"unknown record: ", line});
      endcase
    end
    $fclose(fd);
    if (end_cycle < 0)
      fail_now("case file has no end record");
    if (file_depth != DEPTH)
      fail_now($sformatf("case file is for LQ_DEPTH %0d, the bench instantiates %0d", file_depth, DEPTH));
  endtask

  // tag order
  function automatic bit younger(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] d;
    d = a - b;
    return d >= 10'd1 && d <= 10'd511;
  endfunction

  function automatic bit at_or_younger(input logic [9:0] a, input logic [9:0] b);
    return a == b || younger(a, b);
  endfunction

  // Fields without a valid bit carry noise, so that nothing may depend on them.
  task automatic drive_idle();
    iss_ld_valid = '0;
    iss_st_valid = '0;
    lda_valid = '0;
    sta_valid = '0;
    cmt_commit_valid = 1'b0;
    cmt_flush_valid = 1'b0;
    iss_ld_pc = {$urandom, $urandom, $urandom};
    iss_ld_seq = 20'($urandom);
    iss_st_pc = {$urandom, $urandom, $urandom};
    iss_st_seq = 20'($urandom);
    iss_region = 10'($urandom);
    lda_seq = 20'($urandom);
    lda_addr = {$urandom, $urandom, $urandom};
    lda_mask = 16'($urandom);
    sta_seq = 20'($urandom);
    sta_addr = {$urandom, $urandom, $urandom};
    sta_mask = 16'($urandom);
    sta_pc = {$urandom, $urandom, $urandom};
    sta_ssid = 16'($urandom);
    cmt_commit_seq = 10'($urandom);
    cmt_flush_seq = 10'($urandom);
  endtask

  task automatic drive_cycle(input int c);
    event_t ev;
    int next_field;
    drive_idle();
    while (stim.size() > 0 && stim[0].cycle < c)
      fail_now($sformatf("stimulus of cycle %0d was never applied", stim[0].cycle));
    while (stim.size() > 0 && stim[0].cycle == c) begin
      ev = stim.pop_front();
      case (ev.kind)
        "I": begin
          iss_ld_valid = ev.f[0][1:0];
          iss_st_valid = ev.f[1][1:0];
          iss_region = ev.f[2][9:0];
          next_field = 3;
          for (int k = 0; k < 2; k++)
            if (iss_ld_valid[k]) begin
              iss_ld_pc[k * 48 +: 48] = ev.f[next_field][47:0];
              iss_ld_seq[k * 10 +: 10] = ev.f[next_field + 1][9:0];
              next_field += 2;
            end
          for (int k = 0; k < 2; k++)
            if (iss_st_valid[k]) begin
              iss_st_pc[k * 48 +: 48] = ev.f[next_field][47:0];
              iss_st_seq[k * 10 +: 10] = ev.f[next_field + 1][9:0];
              next_field += 2;
            end
        end
        "L": begin
          lda_valid[ev.f[0][0]] = 1'b1;
          lda_seq[ev.f[0][0] * 10 +: 10] = ev.f[1][9:0];
          lda_addr[ev.f[0][0] * 44 +: 44] = ev.f[2][43:0];
          lda_mask[ev.f[0][0] * 8 +: 8] = ev.f[3][7:0];
        end
        "S": begin
          sta_valid[ev.f[0][0]] = 1'b1;
          sta_seq[ev.f[0][0] * 10 +: 10] = ev.f[1][9:0];
          sta_addr[ev.f[0][0] * 44 +: 44] = ev.f[2][43:0];
          sta_mask[ev.f[0][0] * 8 +: 8] = ev.f[3][7:0];
          sta_pc[ev.f[0][0] * 48 +: 48] = ev.f[4][47:0];
          sta_ssid[ev.f[0][0] * 8 +: 8] = ev.f[5][7:0];
        end
        "C": begin
          cmt_commit_valid = 1'b1;
          cmt_commit_seq = ev.f[0][9:0];
        end
        "F": begin
          cmt_flush_valid = 1'b1;
          cmt_flush_seq = ev.f[0][9:0];
        end
        default: ;
      endcase
    end
  endtask

  // expected outputs
  logic exp_ready = 1'b0;
  logic exp_ld_ready = 1'b0;
  int skip_ready_from = -1;
  int skip_ready_to = -1;

  task automatic compare(input string name, input logic [63:0] expected, input logic [63:0] seen, input int c);
    if (expected !== seen)
      mismatch($sformatf("cycle %0d %s expected %0h seen %0h", c, name, expected, seen));
  endtask

  task automatic check_cycle(input int c);
    event_t ev;
    logic [1:0]  e_ld_valid = '0;
    logic [1:0]  e_ld_wait = '0;
    logic [19:0] e_ld_seq = '0;
    logic [1:0]  e_st_valid = '0;
    logic [15:0] e_st_ssid = '0;
    logic        e_rbk = 1'b0;
    logic [9:0]  e_rbk_load = '0;
    logic [9:0]  e_rbk_store = '0;
    while (expect_q.size() > 0 && expect_q[0].cycle <= c) begin
      ev = expect_q.pop_front();
      if (ev.cycle < c)
        fail_now($sformatf("expected event of cycle %0d was skipped", ev.cycle));
      case (ev.kind)
        "R": begin
          exp_ready = ev.f[0][0];
          exp_ld_ready = ev.f[1][0];
        end
        "P": begin
          e_ld_valid = ev.f[0][1:0];
          e_ld_wait = ev.f[1][1:0];
          e_ld_seq = ev.f[2][19:0];
          e_st_valid = ev.f[3][1:0];
          e_st_ssid = ev.f[4][15:0];
        end
        "B": begin
          e_rbk = 1'b1;
          e_rbk_load = ev.f[0][9:0];
          e_rbk_store = ev.f[1][9:0];
        end
        default: ;
      endcase
    end
    if (c < skip_ready_from || c > skip_ready_to) begin
      compare("iss_ready", 64'(exp_ready), 64'(iss_ready), c);
      compare("iss_ld_ready", 64'(exp_ld_ready), 64'(iss_ld_ready), c);
    end
    compare("prd_ld_valid", 64'(e_ld_valid), 64'(prd_ld_valid), c);
    compare("prd_ld_wait", 64'(e_ld_wait), 64'(prd_ld_wait), c);
    compare("prd_ld_store_seq", 64'(e_ld_seq), 64'(prd_ld_store_seq), c);
    compare("prd_st_valid", 64'(e_st_valid), 64'(prd_st_valid), c);
    compare("prd_st_ssid", 64'(e_st_ssid), 64'(prd_st_ssid), c);
    compare("rbk_valid", 64'(e_rbk), 64'(rbk_valid), c);
    compare("rbk_load_seq", 64'(e_rbk_load), 64'(rbk_load_seq), c);
    compare("rbk_store_seq", 64'(e_rbk_store), 64'(rbk_store_seq), c);
  endtask

  task automatic check_quiet_outputs(input int edges);
    if (prd_ld_valid !== 2'b0 || prd_st_valid !== 2'b0 || prd_ld_wait !== 2'b0 || prd_ld_store_seq !== '0 ||
        prd_st_ssid !== '0 || rbk_valid !== 1'b0 || rbk_load_seq !== '0 || rbk_store_seq !== '0)
      mismatch($sformatf("edge %0d after reset release: prediction or rollback outputs not zero", edges));
    if (iss_ready !== 1'b1 && iss_ld_ready !== 1'b0)
      mismatch($sformatf("edge %0d after reset release: iss_ld_ready high without iss_ready", edges));
  endtask

  // figure state
  int store_seen [1024];
  int predict_max = 0;
  int rollback_max = 0;
  int accepted_in_window = 0;
  int offered_in_window = 0;
  typedef struct {
    int cycle;
    logic [9:0] tags[4];
    bit alive[4];
  } pend_t;
  pend_t pend_pred[$];

  // core protocol checker
  typedef struct {
    bit       live;
    bit       load;
    int       slot;
    int       accepted;
    int       sent;
    logic [7:0] ssid;
    logic [9:0] region;
  } op_t;

  op_t ops [1024];
  logic [9:0] pending_rbk[$];
  bit   have_floor = 1'b0;
  bit   floor_inclusive = 1'b0;
  logic [9:0] tag_floor = '0;
  bit   have_run = 1'b0;
  logic [9:0] run_youngest = '0;
  logic [9:0] run_region = '0;
  int   run_loads = 0;
  int   flush_cycle[2] = '{-10, -10};
  logic [9:0] flush_tag[2];

  task automatic protocol_error(input string what, input int c);
    mismatch($sformatf("cycle %0d protocol: %s", c, what));
  endtask

  function automatic int oldest_live_age(input logic [9:0] t);
    int worst = 0;
    for (int i = 0; i < 1024; i++)
      if (ops[i].live && younger(t, 10'(i)) && 10'(t - 10'(i)) > worst)
        worst = int'(10'(t - 10'(i)));
    return worst;
  endfunction

  task automatic protocol_cycle(input int c);
    logic [9:0] tag;
    logic [9:0] tags[$];
    bit accepted;

    // store predictions seen at this edge, for the bundle accepted at c - 5
    for (int k = 0; k < 2; k++)
      if (prd_st_valid[k] === 1'b1)
        for (int i = 0; i < 1024; i++)
          if (ops[i].live && !ops[i].load && ops[i].slot == k && ops[i].accepted == c - 5)
            ops[i].ssid = prd_st_ssid[k * 8 +: 8];

    // addresses
    for (int k = 0; k < 2; k++) begin
      if (lda_valid[k]) begin
        tag = lda_seq[k * 10 +: 10];
        assert (ops[tag].live && ops[tag].load && ops[tag].slot == k)
          else protocol_error($sformatf("load address of tag %0d on port %0d has no load in flight", tag, k), c);
        if (ops[tag].live && ops[tag].load) begin
          assert (ops[tag].sent < 0)
            else protocol_error($sformatf("second address of load %0d", tag), c);
          assert (c >= ops[tag].accepted + 2)
            else protocol_error($sformatf("load %0d address before t + 2", tag), c);
          ops[tag].sent = c;
        end
      end
      if (sta_valid[k]) begin
        tag = sta_seq[k * 10 +: 10];
        assert (ops[tag].live && !ops[tag].load && ops[tag].slot == k)
          else protocol_error($sformatf("store address of tag %0d on port %0d has no store in flight", tag, k), c);
        if (ops[tag].live && !ops[tag].load) begin
          assert (ops[tag].sent < 0)
            else protocol_error($sformatf("second address of store %0d", tag), c);
          assert (c >= ops[tag].accepted + 5)
            else protocol_error($sformatf("store %0d address before its prediction", tag), c);
          assert (sta_ssid[k * 8 +: 8] === ops[tag].ssid)
            else protocol_error($sformatf("store %0d carries ssid %0h, its prediction was %0h", tag,
                                          sta_ssid[k * 8 +: 8], ops[tag].ssid), c);
          ops[tag].sent = c;
        end
        store_seen[tag] = c;
      end
    end

    // commit
    if (cmt_commit_valid) begin
      int last_accept = -1;
      assert (!cmt_flush_valid || younger(cmt_flush_seq, cmt_commit_seq))
        else protocol_error("commit and flush together with the commit tag not older", c);
      foreach (pending_rbk[i])
        assert (!at_or_younger(cmt_commit_seq, pending_rbk[i]))
          else protocol_error($sformatf("commit %0d before the flush of rolled-back load %0d", cmt_commit_seq,
                                        pending_rbk[i]), c);
      for (int i = 0; i < 1024; i++) begin
        if (ops[i].live && at_or_younger(cmt_commit_seq, 10'(i))) begin
          assert (c >= ops[i].accepted + 4)
            else protocol_error($sformatf("tag %0d committed %0d edges after issue", i, c - ops[i].accepted), c);
          assert (ops[i].sent >= 0)
            else protocol_error($sformatf("tag %0d committed before its address", i), c);
          assert (ops[i].load || ops[i].sent < 0 || c >= ops[i].sent + 7)
            else protocol_error($sformatf("commit at s + %0d after store %0d", c - ops[i].sent, i), c);
          ops[i].live = 1'b0;
          if (ops[i].accepted > last_accept)
            last_accept = ops[i].accepted;
        end
      end
      // Regions issue in order, so a whole-region commit frees every bundle up to the last it names.
      for (int i = 0; i < 1024; i++)
        assert (!ops[i].live || ops[i].accepted > last_accept)
          else protocol_error($sformatf("commit %0d leaves tag %0d of a bundle it commits", cmt_commit_seq, i), c);
    end

    // flush
    if (cmt_flush_valid) begin
      int first_accept = 1 << 30;
      for (int i = 0; i < 1024; i++)
        if (ops[i].live && at_or_younger(10'(i), cmt_flush_seq)) begin
          ops[i].live = 1'b0;
          if (ops[i].accepted < first_accept)
            first_accept = ops[i].accepted;
        end
      for (int i = 0; i < 1024; i++)
        assert (!ops[i].live || ops[i].accepted < first_accept)
          else protocol_error($sformatf("flush %0d keeps tag %0d of a bundle it removes", cmt_flush_seq, i), c);
      for (int i = pending_rbk.size() - 1; i >= 0; i--)
        if (at_or_younger(pending_rbk[i], cmt_flush_seq))
          pending_rbk.delete(i);
      have_floor = 1'b1;
      floor_inclusive = 1'b1;
      tag_floor = cmt_flush_seq;
      have_run = 1'b0;
      run_loads = 0;
      flush_cycle[1] = flush_cycle[0];
      flush_tag[1] = flush_tag[0];
      flush_cycle[0] = c;
      flush_tag[0] = cmt_flush_seq;
    end

    // rollbacks seen at this edge; the core discards those it samples in reset
    if (rbk_valid === 1'b1 && core_reset_at < 0) begin
      if (!((flush_cycle[0] == c || flush_cycle[0] == c - 1) && at_or_younger(rbk_load_seq, flush_tag[0])) &&
          !((flush_cycle[1] == c || flush_cycle[1] == c - 1) && at_or_younger(rbk_load_seq, flush_tag[1])))
        pending_rbk.push_back(rbk_load_seq);
    end

    // issue
    accepted = (iss_ld_valid != 0 || iss_st_valid != 0) && iss_ready === 1'b1 &&
               (iss_ld_valid == 0 || iss_ld_ready === 1'b1);
    if (accepted) begin
      for (int k = 0; k < 2; k++) begin
        if (iss_ld_valid[k]) tags.push_back(iss_ld_seq[k * 10 +: 10]);
        if (iss_st_valid[k]) tags.push_back(iss_st_seq[k * 10 +: 10]);
      end
      // A new region ID starts a region; the bundles of one region may carry their tags in any order.
      if (have_run && iss_region != run_region) begin
        tag_floor = run_youngest;
        have_floor = 1'b1;
        floor_inclusive = 1'b0;
        have_run = 1'b0;
      end
      foreach (tags[i]) begin
        foreach (tags[j])
          assert (i >= j || tags[i] != tags[j])
            else protocol_error("two slots of a bundle share a tag", c);
        assert (!have_floor || younger(tags[i], tag_floor) || (floor_inclusive && tags[i] == tag_floor))
          else protocol_error($sformatf("tag %0d not younger than the regions before it", tags[i]), c);
        assert (!ops[tags[i]].live)
          else protocol_error($sformatf("tag %0d issued while in flight", tags[i]), c);
        assert (oldest_live_age(tags[i]) < 512)
          else protocol_error($sformatf("tag %0d more than 511 tags from the oldest in flight", tags[i]), c);
      end
      for (int k = 0; k < 2; k++) begin
        if (iss_ld_valid[k]) begin
          tag = iss_ld_seq[k * 10 +: 10];
          ops[tag] = '{live: 1'b1, load: 1'b1, slot: k, accepted: c, sent: -1, ssid: '0, region: iss_region};
        end
        if (iss_st_valid[k]) begin
          tag = iss_st_seq[k * 10 +: 10];
          ops[tag] = '{live: 1'b1, load: 1'b0, slot: k, accepted: c, sent: -1, ssid: '0, region: iss_region};
        end
      end
      foreach (tags[i])
        if (!have_run || younger(tags[i], run_youngest)) begin
          run_youngest = tags[i];
          have_run = 1'b1;
        end
      if (iss_region != run_region)
        run_loads = 0;
      run_region = iss_region;
      run_loads += int'(iss_ld_valid[0]) + int'(iss_ld_valid[1]);
      assert (run_loads <= DEPTH - 2)
        else protocol_error($sformatf("region %0d holds more than %0d loads", iss_region, DEPTH - 2), c);
    end
  endtask

  task automatic protocol_reset();
    for (int i = 0; i < 1024; i++)
      ops[i].live = 1'b0;
    pending_rbk.delete();
    have_floor = 1'b0;
    have_run = 1'b0;
    run_loads = 0;
  endtask

  // figures from the ports

  task automatic figures_cycle(input int c);
    pend_t p;
    bit accepted;
    bit any;
    // flush removes the predictions of bundles c - 3 .. c - 1
    if (cmt_flush_valid)
      for (int i = pend_pred.size() - 1; i >= 0; i--)
        if (pend_pred[i].cycle >= c - 3 && pend_pred[i].cycle <= c - 1) begin
          any = 1'b0;
          for (int k = 0; k < 4; k++) begin
            if (pend_pred[i].alive[k] && at_or_younger(pend_pred[i].tags[k], cmt_flush_seq))
              pend_pred[i].alive[k] = 1'b0;
            any |= pend_pred[i].alive[k];
          end
          if (!any)
            pend_pred.delete(i);
        end
    if ((prd_ld_valid | prd_st_valid) != 0 && pend_pred.size() > 0) begin
      p = pend_pred.pop_front();
      if (c - p.cycle > predict_max)
        predict_max = c - p.cycle;
    end
    if (rbk_valid === 1'b1 && c - store_seen[rbk_store_seq] > rollback_max && store_seen[rbk_store_seq] >= 0)
      rollback_max = c - store_seen[rbk_store_seq];
    accepted = (iss_ld_valid != 0 || iss_st_valid != 0) && iss_ready === 1'b1 &&
               (iss_ld_valid == 0 || iss_ld_ready === 1'b1);
    if (accepted) begin
      p.cycle = c;
      for (int k = 0; k < 2; k++) begin
        p.tags[k] = iss_ld_seq[k * 10 +: 10];
        p.alive[k] = iss_ld_valid[k];
        p.tags[k + 2] = iss_st_seq[k * 10 +: 10];
        p.alive[k + 2] = iss_st_valid[k];
      end
      pend_pred.push_back(p);
    end
    if (c >= measure_from && c <= measure_to) begin
      offered_in_window += int'(iss_ld_valid != 0 || iss_st_valid != 0);
      accepted_in_window += int'(accepted);
    end
  endtask

  // core clock, case sequencing and checks
  int   release_edges = -1;
  int   resume_cycle = 1;
  int   edges = 0;

  task automatic core_reset_assert(input int mode);
    real t;
    if (mode == 0) begin
      rst_core_n = 1'b0;
      return;
    end
    t = next_uncore_rise - $realtime;
    while (t < 0.05)
      t += period_uncore;
    fork
      begin
        if (mode == 1)
          #(t + 0.02) rst_core_n = 1'b0;
        else
          #(t - 0.02) rst_core_n = 1'b0;
      end
    join_none
  endtask

  initial begin : core_side
    string name;
    string path;
    int wait_edges;
    int reset_index;
    real half;
    if ($value$plusargs("period_ns=%f", period_core) == 0)
      period_core = 0.9372;
    half = period_core / 2.0;
    if ($value$plusargs("file=%s", path) == 0) begin
      if ($value$plusargs("case=%s", name) == 0)
        fail_now("no +case given");
      path = {CASE_DIR, name, ".txt"};
    end
    for (int i = 0; i < 1024; i++)
      store_seen[i] = -1;
    read_case(path);
    $display("case %s: %0d stimulus, %0d expected, %0d control records, %0d hint words", path, stim.size(),
             expect_q.size(), ctrl.size(), hints.size());

    // power-on reset, released after twelve edges
    release_edges = 12;
    resume_cycle = 1;
    wait_edges = 0;
    forever begin
      #(half - 0.01);
      if (running && !finished) begin
        check_cycle(cycle);
        protocol_cycle(cycle);
        figures_cycle(cycle);
      end else if (!running && release_edges < 0) begin
        check_quiet_outputs(wait_edges);
      end
      #0.01;
      clk_core = 1'b1;
      next_core_rise = $realtime + period_core;
      edges++;
      #0.1;

      // resets at this edge
      reset_index = -1;
      for (int i = 0; i < ctrl.size() && ctrl[i].cycle <= cycle; i++)
        if (ctrl[i].kind == "X" && ctrl[i].cycle == cycle && reset_index < 0)
          reset_index = i;
      if (finished) begin
        reset_index = -1;
      end else if (running && reset_index >= 0) begin
        core_reset_at = cycle;
        core_reset_len = int'(ctrl[reset_index].f[0]);
        core_reset_mode = int'(ctrl[reset_index].f[1]);
        ctrl.delete(reset_index);
        core_reset_assert(core_reset_mode);
        if (core_reset_mode != 0) begin
          skip_ready_from = cycle + 1;
          skip_ready_to = cycle + 2;
        end
        protocol_reset();
        pend_pred.delete();
      end else if (running && core_reset_at >= 0 && cycle == core_reset_at + core_reset_len) begin
        rst_core_n = 1'b1;
        running = 1'b0;
        resume_cycle = cycle + 1;
        core_reset_at = -1;
        wait_edges = 0;
        release_edges = -1;
      end else if (!running && release_edges > 0) begin
        release_edges--;
        if (release_edges == 0) begin
          rst_core_n = 1'b1;
          release_edges = -1;
        end
      end else if (!running) begin
        wait_edges++;
        if (wait_edges > 300)
          fail_now("iss_ready did not rise within 300 edges of the reset release");
      end

      #(half - 0.1);
      clk_core = 1'b0;

      // next cycle
      if (finished) begin
        drive_idle();
        continue;
      end
      if (running) begin
        cycle++;
      end else if (release_edges < 0 && iss_ready === 1'b1) begin
        running = 1'b1;
        cycle = resume_cycle;
        $display("cycle %0d: iss_ready high %0d edges after the reset release", cycle, wait_edges);
      end
      if (running && cycle > end_cycle) begin
        finished = 1'b1;
        drive_idle();
      end else if (running && (core_reset_at < 0 || cycle <= core_reset_at)) begin
        drive_cycle(cycle);
      end else begin
        drive_idle();
      end
    end
  end

  // uncore clock, link stimulus and hint checks
  int hint_index = 0;
  logic [63:0] held_data;
  bit held = 1'b0;
  int ready_level = 1;
  int toggle = 0;
  event_t cfg_q[$];
  int uncore_reset_state = 0;
  int uncore_release_edges = 0;
  int uncore_mode = 0;
  int full_edges = 0;
  int full_offers = 0;

  task automatic uncore_reset_assert(input int mode);
    real t;
    if (mode == 0) begin
      rst_uncore_n = 1'b0;
      return;
    end
    t = next_core_rise - $realtime;
    while (t < 0.05)
      t += period_core;
    fork
      begin
        if (mode == 1)
          #(t + 0.02) rst_uncore_n = 1'b0;
        else
          #(t - 0.02) rst_uncore_n = 1'b0;
      end
    join_none
  endtask

  initial begin : uncore_side
    real half;
    int uncore_edges;
    half = period_uncore / 2.0;
    #0.3;
    uncore_edges = 0;
    forever begin
      #(half - 0.01);

      // transfers at this edge
      if (unc_hint_valid === 1'b1 && unc_hint_ready === 1'b1) begin
        if (hint_index >= hints.size())
          mismatch($sformatf("cycle %0d unexpected hint word %0h", cycle, unc_hint_data));
        else if (unc_hint_data !== hints[hint_index])
          mismatch($sformatf("cycle %0d hint word %0d expected %0h seen %0h", cycle, hint_index,
                             hints[hint_index], unc_hint_data));
        hint_index++;
        held = 1'b0;
      end else if (unc_hint_valid === 1'b1) begin
        if (held && unc_hint_data !== held_data)
          mismatch($sformatf("cycle %0d unc_hint_data changed while waiting", cycle));
        held = 1'b1;
        held_data = unc_hint_data;
      end else begin
        held = 1'b0;
      end
      if (unc_cfg_valid && unc_cfg_ready === 1'b1)
        void'(cfg_q.pop_front());

      // both FIFOs full: the held hint word stays offered and no packet is taken
      if (running && cycle >= full_from && cycle <= full_to) begin
        if (full_edges == 0)
          $display("FIGURE cfg_packets_held_back %0d", cfg_q.size());
        full_edges++;
        if (unc_hint_valid !== 1'b1)
          mismatch($sformatf("cycle %0d unc_hint_valid low while the hint path is full", cycle));
        if (unc_cfg_valid) begin
          full_offers++;
          if (unc_cfg_ready !== 1'b0)
            mismatch($sformatf("cycle %0d unc_cfg_ready high while the configuration FIFO is full", cycle));
        end
      end

      #0.01;
      clk_uncore = 1'b1;
      next_uncore_rise = $realtime + period_uncore;
      uncore_edges++;
      #0.1;
      if (uncore_edges == 8 && uncore_reset_state == 0)
        rst_uncore_n = 1'b1;
      if (uncore_reset_state == 2) begin
        uncore_release_edges--;
        if (uncore_release_edges == 0) begin
          rst_uncore_n = 1'b1;
          uncore_reset_state = 0;
        end
      end
      if (uncore_reset_state == 1) begin
        uncore_reset_assert(uncore_mode);
        uncore_reset_state = 2;
        held = 1'b0;
      end
      #(half - 0.1);
      clk_uncore = 1'b0;

      // control records that are due; core resets stay for the core side
      for (int i = 0; running && i < ctrl.size() && ctrl[i].cycle <= cycle; ) begin
        if (ctrl[i].kind == "X") begin
          i++;
          continue;
        end
        case (ctrl[i].kind)
          "K": cfg_q.push_back(ctrl[i]);
          "W": ready_level = int'(ctrl[i].f[0]);
          "U": begin
            uncore_reset_state = 1;
            uncore_release_edges = int'(ctrl[i].f[0]);
            uncore_mode = int'(ctrl[i].f[1]);
          end
          default: ;
        endcase
        ctrl.delete(i);
      end
      if (cfg_q.size() > 0 && cfg_q[0].f[1] != 0 && cycle > int'(cfg_q[0].f[1]) && running)
        mismatch($sformatf("cycle %0d configuration packet %0h not taken by cycle %0d", cycle, cfg_q[0].f[0],
                           cfg_q[0].f[1]));
      // The link partner offers nothing while its own side is in reset.
      unc_cfg_valid = cfg_q.size() > 0 && rst_uncore_n;
      unc_cfg_data = unc_cfg_valid ? cfg_q[0].f[0] : {$urandom, $urandom};
      toggle ^= 1;
      unc_hint_ready = ready_level == 1 || (ready_level == 2 && toggle == 1);
    end
  end

  // end of case and watchdog
  initial begin : finish_side
    int waited;
    wait (finished);
    waited = 0;
    while (hint_index < hints.size() && waited < 600) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (100) @(posedge clk_core);
    if (hint_index != hints.size())
      mismatch($sformatf("%0d of %0d hint words arrived", hint_index, hints.size()));
    if (pending_rbk.size() != 0)
      protocol_error($sformatf("%0d rollbacks never answered by a flush", pending_rbk.size()), cycle);
    if (cfg_q.size() != 0)
      mismatch($sformatf("%0d configuration packets never taken", cfg_q.size()));
    if (full_from >= 0 && full_offers == 0)
      mismatch($sformatf("no packet was held back in the full window, %0d uncore edges", full_edges));
    if (measure_from >= 0) begin
      $display("FIGURE bundles_per_cycle %0.3f", real'(accepted_in_window) / real'(measure_to - measure_from + 1));
      $display("FIGURE predict_latency_cycles %0d", predict_max);
      $display("FIGURE rollback_latency_cycles %0d", rollback_max);
      if (offered_in_window != measure_to - measure_from + 1)
        $display("note: bundles were offered in %0d of %0d cycles of the window", offered_in_window,
                 measure_to - measure_from + 1);
    end
    if (errors != 0)
      fail_now($sformatf("%0d mismatches", errors));
    $display("BENCH PASS");
    $finish;
  end

  // The limit allows every core reset its full 300 edges of init sweep.
  initial begin : watchdog
    int limit;
    wait (end_cycle >= 0);
    limit = end_cycle + 600 + 400 * (1 + ctrl.size());
    while (edges < limit)
      @(posedge clk_core);
    fail_now($sformatf("watchdog: case not finished after %0d edges", limit));
  end
