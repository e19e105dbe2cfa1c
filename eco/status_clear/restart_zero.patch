--- a/rtl/mdp_region.sv
+++ b/rtl/mdp_region.sv
@@ -265,9 +265,9 @@
       train_drops_q <= '0;
       violations_q  <= '0;
     end else if (status_clear) begin
-      queue_drops_q <= 16'(push_drop);
-      train_drops_q <= 16'(ssit_train_drop);
-      violations_q  <= 16'(viol_pulse);
+      queue_drops_q <= '0;
+      train_drops_q <= '0;
+      violations_q  <= '0;
     end else begin
       if (push_drop && (queue_drops_q != 16'hffff)) begin
         queue_drops_q <= queue_drops_q + 16'd1;
