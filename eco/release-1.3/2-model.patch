diff --git a/tb/yampa_rob_model.sv b/tb/yampa_rob_model.sv
index ac9e3d7..9d7b7f4 100644
--- a/tb/yampa_rob_model.sv
+++ b/tb/yampa_rob_model.sv
@@ -352,37 +352,47 @@ package yampa_rob_model_pkg;
       end
     endfunction
 
-    // CACHE_EN as the core sees it: 1, 0, or -1 while a change may be on its way
+    // CTRL fields as the core sees them: 1, 0, or -1 while a change may be on its way
     int ctrl_start [$];
     int ctrl_end [$];
-    bit ctrl_value [$];
+    bit [1:0] ctrl_value [$];
 
-    function int ctrl_window(int start, int stop, bit cache_en);
+    function int ctrl_window(int start, int stop, bit [1:0] value);
       ctrl_start.push_back(start);
       ctrl_end.push_back(stop);
-      ctrl_value.push_back(cache_en);
+      ctrl_value.push_back(value);
       return ctrl_start.size() - 1;
     endfunction
 
-    function int cache_en_at(int at);
+    function int ctrl_field_at(int field, int at);
       int value = 1;
       int latest = -1000000;
       foreach (ctrl_start[k]) begin
         if (at >= ctrl_start[k] && at <= ctrl_end[k]) return -1;
         if (ctrl_end[k] < at && ctrl_end[k] >= latest) begin
           latest = ctrl_end[k];
-          value = ctrl_value[k];
+          value = ctrl_value[k][field];
         end
       end
       return value;
     endfunction
 
+    function int cache_en_at(int at);
+      return ctrl_field_at(0, at);
+    endfunction
+
     function int cache_en_over(int first, int last);
       int value = cache_en_at(first);
       for (int c = first + 1; c <= last; c++) if (cache_en_at(c) != value) return -1;
       return value;
     endfunction
 
+    function int count_en_over(int first, int last);
+      int value = ctrl_field_at(1, first);
+      for (int c = first + 1; c <= last; c++) if (ctrl_field_at(1, c) != value) return -1;
+      return value;
+    endfunction
+
     // Taken writebacks and departed groups, for the result cache bounds
     int log_cycle [$];
     int log_bus [$];
@@ -496,6 +506,115 @@ package yampa_rob_model_pkg;
       if (g.expect_extra == -2) g.expect_extra = g.certain() ? high_min : -1;
     endfunction
 
+    // Conflict counters
+    //
+    // Each group's extra cycles of each bank are kept under its take cycle, as a range where
+    // its bank reads or COUNT_EN are open. An access returns those of the groups taken before
+    // its boundary, the first take cycle whose extra cycles land in or after the access's own
+    // core cycle, and the counter keeps the rest.
+    int event_taken [4][$];
+    int event_low [4][$];
+    int event_high [4][$];
+    int events_low [4] = '{default: 0};
+    int events_high [4] = '{default: 0};
+
+    function void add_events(int bank, int taken, int low, int high);
+      if (high == 0) return;
+      event_taken[bank].push_back(taken);
+      event_low[bank].push_back(low);
+      event_high[bank].push_back(high);
+      events_low[bank] += low;
+      events_high[bank] += high;
+    endfunction
+
+    // Bank reads of a group renamed late
+    //
+    // A group that waits behind a stall or a full ROB is renamed and looks up later than
+    // cycle n+2, so a result written after its take may still need a bank read, and a
+    // producer that retires meanwhile may give way to the ARF. With the cache off all along,
+    // a producer written before the take that has not retired is read for sure.
+    function void late_reads(rob_group g, output int low [4], output int high [4]);
+      rob_op seen [$];
+      bit cache_off = cache_en_over(g.taken_cycle, g.out_cycle) == 0;
+      foreach (low[b]) begin
+        low[b] = 0;
+        high[b] = 0;
+      end
+      for (int s = 0; s < 4; s++) begin
+        rob_op op = g.op[s];
+        if (!op.valid) continue;
+        for (int i = 0; i < 2; i++) begin
+          rob_op p = op.producer[i];
+          bit again = 0;
+          if (!op.src_used[i] || p == null || p.grp == g) continue;
+          foreach (seen[k]) if (seen[k] == p) again = 1;
+          if (again) continue;
+          seen.push_back(p);
+          if (p.retired && p.retire_cycle <= g.taken_cycle - 2) continue;
+          if (!p.wb_taken || p.wb_cycle >= g.out_cycle) continue;
+          high[p.slot]++;
+          if (cache_off && p.wb_cycle < g.taken_cycle && !p.retired) low[p.slot]++;
+        end
+      end
+    endfunction
+
+    // Extra cycles of a departing group
+    function void record_conflicts(rob_group g);
+      int enabled = count_en_over(g.taken_cycle, g.out_cycle + 2);
+      int late_low [4];
+      int late_high [4];
+      if (lookup_known(g)) begin
+        settle(g);
+        late_low = g.reads_min;
+        late_high = g.reads_max;
+      end
+      else late_reads(g, late_low, late_high);
+      foreach (late_low[b]) begin
+        int low = late_low[b] > 1 ? late_low[b] - 1 : 0;
+        int high = late_high[b] > 1 ? late_high[b] - 1 : 0;
+        if (enabled != 1) low = 0;
+        if (enabled == 0) high = 0;
+        add_events(b, g.taken_cycle, low, high);
+      end
+    endfunction
+
+    // Discarded group, any count
+    function void record_discarded(rob_group g);
+      if (count_en_over(g.taken_cycle, cycle + 2) == 0) return;
+      foreach (event_taken[b]) add_events(b, g.taken_cycle, 0, OPERANDS - 1);
+    endfunction
+
+    // Groups before a boundary gone
+    function bit left_before(int boundary);
+      foreach (in_block[k]) if (in_block[k].taken_cycle < boundary) return 0;
+      return 1;
+    endfunction
+
+    // Counter access
+    function void take_count(int bank, int boundary, output int low, output int high);
+      low = 0;
+      high = 0;
+      if (!left_before(boundary))
+        fail($sformatf("CONFLICT[%0d] judged before the groups taken ahead of its access left", bank));
+      for (int k = 0; k < event_taken[bank].size(); ) begin
+        if (event_taken[bank][k] < boundary) begin
+          low += event_low[bank][k];
+          high += event_high[bank][k];
+          event_taken[bank].delete(k);
+          event_low[bank].delete(k);
+          event_high[bank].delete(k);
+        end
+        else k++;
+      end
+    endfunction
+
+    function void clear_event_totals();
+      foreach (events_low[b]) begin
+        events_low[b] = 0;
+        events_high[b] = 0;
+      end
+    endfunction
+
     // Lookup candidates of a group that left, for the bounds of later groups
     function void count_hit_candidates(rob_group g);
       rob_op seen [$];
@@ -559,6 +678,7 @@ package yampa_rob_model_pkg;
       g = in_block.pop_front();
       g.out_cycle = cycle;
       exact = exact_out_cycle(g);
+      record_conflicts(g);
       if (cycle < g.taken_cycle + 4)
         fail($sformatf("group %0d left after %0d cycles", g.id, cycle - g.taken_cycle));
       if (exact >= 0) begin
@@ -790,7 +910,10 @@ package yampa_rob_model_pkg;
         discarded_ops++;
       end
       retq.delete();
-      foreach (in_block[k]) in_block[k].discarded = 1;
+      foreach (in_block[k]) begin
+        in_block[k].discarded = 1;
+        record_discarded(in_block[k]);
+      end
       in_block.delete();
       foreach (alias_table[r]) alias_table[r] = null;
       expect_next_index = (cause.tag / 4 + 1) % GROUPS;
@@ -1092,6 +1215,11 @@ package yampa_rob_model_pkg;
         presented_at[b].delete();
       end
       foreach (index_owner[k]) index_owner[k] = null;
+      foreach (event_taken[b]) begin
+        event_taken[b].delete();
+        event_low[b].delete();
+        event_high[b].delete();
+      end
       expect_next_index = -1;
       exp_wb_free = 0;
       exp_wb_dup = 0;
