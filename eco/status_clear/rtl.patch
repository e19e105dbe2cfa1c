--- a/rtl/mdp_region.sv
+++ b/rtl/mdp_region.sv
@@ -5,7 +5,9 @@
 // written with the count plus one at the next, and a hint goes to the link
 // when the new count reaches the threshold. Configuration packets are carried
 // out one at a time from the head of the configuration FIFO. A sweep clears
-// the table after reset, on request, and when the link closes.
+// the table after reset, on request, and when the link closes. A status and
+// clear packet sends the status word as a status packet does and restarts the
+// three status counters at the edge that pushes the word.
 
 module mdp_region (
   input  logic        clk,
@@ -37,6 +39,7 @@
   localparam logic [7:0] OP_SSIT_SWEEP   = 8'h04;
   localparam logic [7:0] OP_REGION_SWEEP = 8'h05;
   localparam logic [7:0] OP_STATUS       = 8'h06;
+  localparam logic [7:0] OP_STATUS_CLEAR = 8'h08;
 
   logic       sweep_q;
   logic       sweep_init_q;
@@ -48,6 +51,7 @@
   logic       clear_go;
   logic       hint_push;
   logic       status_go;
+  logic       status_clear;
 
   // Packet decode
   logic [7:0] opcode;
@@ -64,7 +68,7 @@
   assign op_clear_region = cfgq_valid && (opcode == OP_CLEAR_REGION);
   assign op_ssit_sweep   = cfgq_valid && (opcode == OP_SSIT_SWEEP);
   assign op_region_sweep = cfgq_valid && (opcode == OP_REGION_SWEEP);
-  assign op_status       = cfgq_valid && (opcode == OP_STATUS);
+  assign op_status       = cfgq_valid && ((opcode == OP_STATUS) || (opcode == OP_STATUS_CLEAR));
 
   // The start pulse is a flop, and the sweep reports busy one edge later, so
   // a second sweep packet also waits for the pulse itself.
@@ -247,15 +251,23 @@
   end
 
   // Status counters
+  // At the edge that pushes a status and clear word, each counter restarts
+  // with the event of that same edge, so no event is lost between two words.
   logic [15:0] queue_drops_q;
   logic [15:0] train_drops_q;
   logic [15:0] violations_q;
 
+  assign status_clear = status_go && (opcode == OP_STATUS_CLEAR);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       queue_drops_q <= '0;
       train_drops_q <= '0;
       violations_q  <= '0;
+    end else if (status_clear) begin
+      queue_drops_q <= 16'(push_drop);
+      train_drops_q <= 16'(ssit_train_drop);
+      violations_q  <= 16'(viol_pulse);
     end else begin
       if (push_drop && (queue_drops_q != 16'hffff)) begin
         queue_drops_q <= queue_drops_q + 16'd1;
