--- a/tb/mdp_tb_body.svh
+++ b/tb/mdp_tb_body.svh
@@ -58,6 +58,17 @@
   event_t expect_q[$];
   event_t ctrl[$];
   logic [63:0] hints[$];
+
+  // Status and clear words are checked by their sum over a group. A Q record stands in the hint
+  // list for a run of min to max such words, and a V record gives the group's sum.
+  localparam int GROUPS = 64;
+  int hint_group[$];
+  int hint_min[$];
+  int hint_max[$];
+  logic [63:0] group_sum [GROUPS];
+  bit group_given [GROUPS];
+  int group_last [GROUPS];
+  int group_acc [GROUPS][3];
   int end_cycle = -1;
   int measure_from = -1;
   int measure_to = -1;
@@ -149,6 +160,28 @@
         if (n != 2)
           fail_now({"unparsed line: ", line});
         hints.push_back(v[0]);
+        hint_group.push_back(-1);
+        hint_min.push_back(1);
+        hint_max.push_back(1);
+        continue;
+      end
+      if (kind == "Q") begin
+        n = split_fields(line, cyc, v);
+        if (n != 4 || v[0] >= GROUPS || v[2] == 0 || v[1] > v[2])
+          fail_now({"unparsed line: ", line});
+        hints.push_back('0);
+        hint_group.push_back(int'(v[0]));
+        hint_min.push_back(int'(v[1]));
+        hint_max.push_back(int'(v[2]));
+        group_last[v[0]] = hints.size() - 1;
+        continue;
+      end
+      if (kind == "V") begin
+        n = split_fields(line, cyc, v);
+        if (n != 3 || v[0] >= GROUPS || group_given[v[0]])
+          fail_now({"unparsed line: ", line});
+        group_sum[v[0]] = v[1];
+        group_given[v[0]] = 1'b1;
         continue;
       end
       if (kind == "D") begin
@@ -185,6 +218,12 @@
       fail_now("case file has no end record");
     if (file_depth != DEPTH)
       fail_now($sformatf("case file is for LQ_DEPTH %0d, the bench instantiates %0d", file_depth, DEPTH));
+    foreach (hint_group[i])
+      if (hint_group[i] >= 0 && !group_given[hint_group[i]])
+        fail_now($sformatf("status and clear group %0d has no V record", hint_group[i]));
+    for (int g = 0; g < GROUPS; g++)
+      if (group_given[g] && !(group_last[g] < hints.size() && hint_group[group_last[g]] == g))
+        fail_now($sformatf("status and clear group %0d has no Q record", g));
   endtask
 
   // tag order
@@ -729,6 +768,82 @@
 
   // uncore clock, link stimulus and hint checks
   int hint_index = 0;
+  int run_words = 0;
+
+  function automatic bit status_word(input logic [63:0] w);
+    return w[63:62] == 2'b01 && w[61:48] == '0;
+  endfunction
+
+  function automatic bit group_complete(input int g);
+    return group_acc[g][0] == int'(group_sum[g][15:0]) && group_acc[g][1] == int'(group_sum[g][31:16]) &&
+           group_acc[g][2] == int'(group_sum[g][47:32]);
+  endfunction
+
+  // A word beyond a run's minimum belongs to the run unless the group's sum is already complete
+  // at its last run, where the event file guarantees that the last word holds a count.
+  function automatic bit run_takes(input logic [63:0] w);
+    int g = hint_group[hint_index];
+    if (!status_word(w) || run_words >= hint_max[hint_index])
+      return 1'b0;
+    if (run_words < hint_min[hint_index])
+      return 1'b1;
+    return !(group_last[g] == hint_index && group_complete(g));
+  endfunction
+
+  task automatic close_run();
+    int g = hint_group[hint_index];
+    if (run_words < hint_min[hint_index])
+      mismatch($sformatf("cycle %0d status and clear run %0d of group %0d ended after %0d words, expected %0d to %0d",
+                         cycle, hint_index, g, run_words, hint_min[hint_index], hint_max[hint_index]));
+    if (group_last[g] == hint_index) begin
+      if (group_complete(g))
+        $display("status and clear group %0d: queue drops %0d, training drops %0d, violations %0d", g,
+                 group_acc[g][0], group_acc[g][1], group_acc[g][2]);
+      else
+        mismatch($sformatf("cycle %0d status and clear group %0d adds up to queue drops %0d, training drops %0d, violations %0d, expected %0d, %0d, %0d",
+                           cycle, g, group_acc[g][0], group_acc[g][1], group_acc[g][2], group_sum[g][15:0],
+                           group_sum[g][31:16], group_sum[g][47:32]));
+    end
+    hint_index++;
+    run_words = 0;
+  endtask
+
+  task automatic take_word(input logic [63:0] w);
+    int g;
+    while (hint_index < hints.size() && hint_group[hint_index] >= 0 && !run_takes(w))
+      close_run();
+    if (hint_index >= hints.size()) begin
+      mismatch($sformatf("cycle %0d unexpected hint word %0h", cycle, w));
+      return;
+    end
+    g = hint_group[hint_index];
+    if (g < 0) begin
+      if (w !== hints[hint_index])
+        mismatch($sformatf("cycle %0d hint word %0d expected %0h seen %0h", cycle, hint_index,
+                           hints[hint_index], w));
+      hint_index++;
+      return;
+    end
+    $display("cycle %0d status and clear word of group %0d: queue drops %0d, training drops %0d, violations %0d",
+             cycle, g, w[15:0], w[31:16], w[47:32]);
+    group_acc[g][0] += int'(w[15:0]);
+    group_acc[g][1] += int'(w[31:16]);
+    group_acc[g][2] += int'(w[47:32]);
+    run_words++;
+    if (run_words == hint_max[hint_index])
+      close_run();
+  endtask
+
+  // Every entry left can close without another word
+  function automatic bit hints_done();
+    for (int i = hint_index; i < hints.size(); i++) begin
+      if (hint_group[i] < 0 || (i == hint_index ? run_words : 0) < hint_min[i])
+        return 1'b0;
+      if (group_last[hint_group[i]] == i && !group_complete(hint_group[i]))
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
   logic [63:0] held_data;
   bit held = 1'b0;
   int ready_level = 1;
@@ -770,12 +885,7 @@
 
       // transfers at this edge
       if (unc_hint_valid === 1'b1 && unc_hint_ready === 1'b1) begin
-        if (hint_index >= hints.size())
-          mismatch($sformatf("cycle %0d unexpected hint word %0h", cycle, unc_hint_data));
-        else if (unc_hint_data !== hints[hint_index])
-          mismatch($sformatf("cycle %0d hint word %0d expected %0h seen %0h", cycle, hint_index,
-                             hints[hint_index], unc_hint_data));
-        hint_index++;
+        take_word(unc_hint_data);
         held = 1'b0;
       end else if (unc_hint_valid === 1'b1) begin
         if (held && unc_hint_data !== held_data)
@@ -858,11 +968,13 @@
     int waited;
     wait (finished);
     waited = 0;
-    while (hint_index < hints.size() && waited < 600) begin
+    while (!hints_done() && waited < 600) begin
       @(posedge clk_core);
       waited++;
     end
     repeat (100) @(posedge clk_core);
+    while (hint_index < hints.size() && hint_group[hint_index] >= 0 && run_words >= hint_min[hint_index])
+      close_run();
     if (hint_index != hints.size())
       mismatch($sformatf("%0d of %0d hint words arrived", hint_index, hints.size()));
     if (pending_rbk.size() != 0)
