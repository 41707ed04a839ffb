diff --git a/rtl/yampa_rob_csr.sv b/rtl/yampa_rob_csr.sv
index e44cea0..ff05797 100644
--- a/rtl/yampa_rob_csr.sv
+++ b/rtl/yampa_rob_csr.sv
@@ -96,7 +96,7 @@ module yampa_rob_csr
     end
   end
 
-  // Conflict counters, a clearing write wins over a count
+  // Conflict counters
   always_ff @(posedge clk) begin
     if (rst) begin
       conflict_seen <= '0;
@@ -108,14 +108,15 @@ module yampa_rob_csr
 
   // Split each counter in two halves. The high half loads a sum registered
   // in the cycle before, which is never stale because the low half needs
-  // 65536 counts to carry again.
+  // 65536 counts to carry again. Any access returns the count and restarts
+  // it from the same cycle's event, so reads at intervals lose no count.
   for (genvar b = 0; b < BANKS; b++) begin : g_counter
     logic        clear;
     logic [15:0] count_low;
     logic [15:0] count_high;
     logic [15:0] count_high_next;
 
-    assign clear = access && access_write && access_index == {1'b1, 2'(b)};
+    assign clear = access && access_index == {1'b1, 2'(b)};
 
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -123,7 +124,7 @@ module yampa_rob_csr
         count_high <= '0;
       end
       else if (clear) begin
-        count_low <= '0;
+        count_low <= {15'd0, conflict_seen[b]};
         count_high <= '0;
       end
       else if (conflict_seen[b]) begin
