diff --git a/tb/yampa_rob_tb.sv b/tb/yampa_rob_tb.sv
index 16ef87d..54f4fbb 100644
--- a/tb/yampa_rob_tb.sv
+++ b/tb/yampa_rob_tb.sv
@@ -14,6 +14,7 @@ module yampa_rob_tb;
   // Clocks and resets
   real period_ns = 1.111;
   real pclk_offset_ns = 0.0;
+  bit offset_drawn = 0;
   logic clk = 0;
   logic pclk = 0;
   logic rst_n = 0;
@@ -144,8 +145,11 @@ module yampa_rob_tb;
   bit need_ready = 0;
 
   // APB domain state
+  localparam real PCLK_PERIOD_NS = 10.0;
   int presetn_low_edges = 0;
   int apb_transfers = 0;
+  int access_start = -1;
+  int counter_reads = 0;
   bit [1:0] ctrl_value = 2'b11;
   int core_reset_window = -1;
 
@@ -154,9 +158,23 @@ module yampa_rob_tb;
     return int'(16.0 * 10.0 / period_ns) + 12;
   endfunction
 
+  // Latest clk edge in ps
+  longint clk_rise_ps = 0;
+  longint clk_period_ps = 0;
+
+  // The simulator loses the fraction of $realtime inside a wider expression
+  function automatic longint now_in_ps();
+    real now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
   // Count edges since each reset pin changed
   always @(posedge clk) begin
+    longint now_ps;
+    now_ps = now_in_ps();
     cycle = cycle + 1;
+    clk_period_ps = now_ps - clk_rise_ps;
+    clk_rise_ps = now_ps;
     if (rst_n !== 1'b1) begin
       rst_low_edges = rst_low_edges + 1;
       rst_high_edges = 0;
@@ -179,10 +197,12 @@ module yampa_rob_tb;
     end
   end
 
+  // Start pclk once the seed has set its offset
   initial begin
+    wait (offset_drawn);
     #(pclk_offset_ns);
     forever begin
-      #5.0 pclk = ~pclk;
+      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
     end
   end
 
@@ -232,6 +252,7 @@ module yampa_rob_tb;
     end
     if (traffic == 0 || !stimulus.chance(offer_percent)) return null;
     if (traffic == 2) return model.workload_group(90, 85);
+    if (traffic == 3) return interval_group();
     return model.random_group();
   endfunction
 
@@ -289,7 +310,7 @@ module yampa_rob_tb;
       model.in_reset = 1;
 
       // the core uses CTRL 0x3 until it takes the register again
-      if (core_reset_window < 0) core_reset_window = model.ctrl_window(cycle - 4, cycle, ctrl_value[0]);
+      if (core_reset_window < 0) core_reset_window = model.ctrl_window(cycle - 4, cycle, ctrl_value);
       model.ctrl_end[core_reset_window] = cycle + ctrl_margin();
       if (disp_ready !== 1'b0 || opnd_valid !== 1'b0 || ret_valid !== 4'b0 ||
           ret_flush !== 1'b0 || cred_return !== 4'b0)
@@ -375,17 +396,22 @@ module yampa_rob_tb;
     fill_step(0, settling);
   endtask
 
-  // APB master
+  // APB master. A chained transfer keeps psel high for the next one.
   task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
-                              output bit [31:0] rdata, output bit error, output int waits);
+                              output bit [31:0] rdata, output bit error, output int waits,
+                              input bit chained = 0);
     int window = -1;
     @(negedge pclk);
-    if (write && addr == ADDR_CTRL) window = model.ctrl_window(cycle, cycle + 100000, wdata[0]);
+    if (write && addr == ADDR_CTRL) window = model.ctrl_window(cycle, cycle + 100000, wdata[1:0]);
     apb_psel = 1;
     apb_penable = 0;
     apb_pwrite = write;
     apb_paddr = addr;
     apb_pwdata = wdata;
+
+    // note the setup edge's core cycle
+    @(posedge pclk);
+    access_start = cycle;
     @(negedge pclk);
     apb_penable = 1;
     waits = 0;
@@ -407,6 +433,7 @@ module yampa_rob_tb;
       model.ctrl_end[window] = cycle + ctrl_margin();
       ctrl_value = wdata[1:0];
     end
+    if (chained) return;
     @(negedge pclk);
     apb_psel = 0;
     apb_penable = 0;
@@ -462,14 +489,40 @@ module yampa_rob_tb;
     apb_expect(ADDR_STATUS, {30'b0, model.exp_wb_dup, model.exp_wb_free});
   endtask
 
+  // Counter access against the model. A write's count is lost, and an exact check needs a
+  // model with no open bank read.
+  function automatic void expect_count(int bank, bit [31:0] data, int boundary, bit write = 0, bit exact = 0);
+    int low;
+    int high;
+    model.take_count(bank, boundary, low, high);
+    if (exact && low != high)
+      model.fail($sformatf("testbench: CONFLICT[%0d] expected anywhere from %0d to %0d", bank, low, high));
+    if (write) return;
+    counter_reads++;
+    if (low == high && data != 32'(low))
+      model.fail($sformatf("CONFLICT[%0d] reads %0d, expected %0d", bank, data, low));
+    else if (data < 32'(low) || data > 32'(high))
+      model.fail($sformatf("CONFLICT[%0d] reads %0d, expected %0d to %0d", bank, data, low, high));
+  endfunction
+
+  // Quiet read of every counter
   task automatic read_conflicts(output int unsigned counts [4]);
     bit [31:0] data;
     for (int b = 0; b < 4; b++) begin
+      int groups = model.next_group_id;
+      if (model.in_block.size() != 0) model.fail("testbench: a quiet counter read began with groups in the block");
       apb_read(ADDR_CONFLICT + 12'(4 * b), data);
+      if (model.next_group_id != groups) model.fail("testbench: a group was taken during a quiet counter read");
       counts[b] = data;
+      expect_count(b, data, cycle);
     end
   endtask
 
+  task automatic clear_conflict(int bank, bit [31:0] data);
+    apb_write(ADDR_CONFLICT + 12'(4 * bank), data);
+    expect_count(bank, 0, cycle, 1);
+  endtask
+
   // Waiting on the core
   task automatic cycles(int count);
     repeat (count) @(posedge clk);
@@ -1268,7 +1321,7 @@ module yampa_rob_tb;
     int window;
     #(stimulus.range(1, 9) * 1.0);
     presetn = 0;
-    window = model.ctrl_window(cycle, cycle + 100000, 1'b1);
+    window = model.ctrl_window(cycle, cycle + 100000, 2'b11);
     ctrl_value = 2'b11;
     repeat (4) @(posedge pclk);
     #(stimulus.range(1, 9) * 1.0);
@@ -1291,7 +1344,7 @@ module yampa_rob_tb;
     apb_penable = 1;
     #(stimulus.range(1, 9) * 1.0);
     presetn = 0;
-    window = model.ctrl_window(cycle, cycle + 100000, 1'b1);
+    window = model.ctrl_window(cycle, cycle + 100000, 2'b11);
     ctrl_value = 2'b11;
     repeat (6) begin
       @(negedge pclk);
@@ -1515,7 +1568,7 @@ module yampa_rob_tb;
 
     $display("apb: conflict counters against the bank reads");
     set_ctrl(32'h2);
-    for (int b = 0; b < 4; b++) apb_write(ADDR_CONFLICT + 12'(4 * b), 32'h0);
+    for (int b = 0; b < 4; b++) clear_conflict(b, 32'h0);
     read_conflicts(counts_before);
     foreach (counts_before[b]) if (counts_before[b] != 0) model.fail($sformatf("CONFLICT[%0d] %0d after a clear", b, counts_before[b]));
     setup_producers(blocker);
@@ -1531,13 +1584,13 @@ module yampa_rob_tb;
       if (counts_after[b] != expected[b])
         model.fail($sformatf("CONFLICT[%0d] reads %0d, expected %0d", b, counts_after[b], expected[b]));
 
-    // counting off
+    // counting off, counters restarted
     set_ctrl(32'h0);
     expect_quiet(conflict_group(2, 4));
     wait_idle_except_blocker();
     read_conflicts(counts_before);
     foreach (counts_before[b])
-      if (counts_before[b] != counts_after[b]) model.fail($sformatf("CONFLICT[%0d] counted with COUNT_EN low", b));
+      if (counts_before[b] != 0) model.fail($sformatf("CONFLICT[%0d] counted with COUNT_EN low", b));
 
     // the most recent results hit the cache
     set_ctrl(32'h3);
@@ -1559,7 +1612,7 @@ module yampa_rob_tb;
     wait_idle_except_blocker();
     read_conflicts(counts_after);
     foreach (counts_after[b])
-      if (counts_after[b] != counts_before[b]) model.fail($sformatf("CONFLICT[%0d] counted reads that the cache serves", b));
+      if (counts_after[b] != 0) model.fail($sformatf("CONFLICT[%0d] counted reads that the cache serves", b));
     release_op(blocker.op[0]);
     wait_idle();
 
@@ -1567,13 +1620,15 @@ module yampa_rob_tb;
     cache_insert_probe();
     read_conflicts(counts_after);
     foreach (counts_after[b])
-      if (counts_after[b] != counts_before[b] + (b == 0 ? 2 : 0))
+      if (counts_after[b] != (b == 0 ? 2 : 0))
         model.fail($sformatf("CONFLICT[%0d] reads %0d after the cache probes, expected %0d", b, counts_after[b],
-                             counts_before[b] + (b == 0 ? 2 : 0)));
-    for (int b = 0; b < 4; b++) apb_write(ADDR_CONFLICT + 12'(4 * b), 32'hFFFF_FFFF);
+                             b == 0 ? 2 : 0));
+    for (int b = 0; b < 4; b++) clear_conflict(b, 32'hFFFF_FFFF);
     read_conflicts(counts_after);
     foreach (counts_after[b]) if (counts_after[b] != 0) model.fail($sformatf("CONFLICT[%0d] %0d after a clear", b, counts_after[b]));
 
+    test_counters();
+
     $display("apb: CACHE_EN and COUNT_EN changed in mid-traffic");
     traffic = 1;
     offer_percent = 90;
@@ -1587,6 +1642,357 @@ module yampa_rob_tb;
     drain_and_close();
   endtask
 
+  // Conflict counters
+  //
+  // A core register access reaches the core a fixed number of cycles after its setup edge,
+  // so every timed access starts on a pclk edge well clear of the clk edges. The bench then
+  // measures once, as landing, the take offset from that edge from which a group of one
+  // extra cycle counts after the access. In the model, start + landing is the boundary.
+  localparam longint EDGE_MARGIN_PS = 100;
+  localparam int READERS_PER_ROUND = 40;
+  localparam int CALM_CYCLES = 12;
+  int landing = 0;
+  bit landing_known = 0;
+  rob_group counter_blocker;
+  int readers_held = 0;
+  int interval_reads [4] = '{default: 0};
+  longint unsigned read_sum [4] = '{default: 0};
+  bit bank_calm [4] = '{default: 0};
+  int calm_until [4] = '{default: 0};
+  int hot_bank = 0;
+
+  // Pclk edges clear of clk edges
+  function automatic bit clear_of_clk(longint first_ps, int count);
+    longint pclk_ps = longint'(PCLK_PERIOD_NS * 1000.0);
+    for (int k = 0; k < count; k++) begin
+      longint phase = (first_ps + k * pclk_ps - clk_rise_ps) % clk_period_ps;
+      if (phase < EDGE_MARGIN_PS || phase > clk_period_ps - EDGE_MARGIN_PS) return 0;
+    end
+    return 1;
+  endfunction
+
+  // Core cycle at a later clear time
+  function automatic int cycle_at(longint time_ps);
+    return cycle + int'((time_ps - clk_rise_ps) / clk_period_ps);
+  endfunction
+
+  // Wait for a clear transfer slot. The caller starts its transfer at once, and its setup
+  // edge falls in the core cycle given back.
+  task automatic aligned_start(int edges, output int start);
+    longint now_ps;
+    longint setup_ps;
+    forever begin
+      @(negedge pclk);
+      now_ps = now_in_ps();
+      setup_ps = now_ps + longint'(1.5 * PCLK_PERIOD_NS * 1000.0);
+      if (clk_period_ps > 0 && clear_of_clk(now_ps, 1) && clear_of_clk(setup_ps, edges)) break;
+    end
+    start = cycle_at(setup_ps);
+  endtask
+
+  task automatic check_start(int start);
+    if (access_start != start)
+      model.fail($sformatf("testbench: access set up in cycle %0d, planned for %0d", access_start, start));
+  endtask
+
+  function automatic void send_at(rob_group g, int at);
+    g.lead = 1;
+    g.offer_at = at;
+    send(g);
+  endfunction
+
+  task automatic wait_left(int boundary, int limit = 1000);
+    int waited = 0;
+    while (!model.left_before(boundary)) begin
+      @(posedge clk);
+      waited++;
+      if (waited > limit) begin
+        model.fail($sformatf("groups taken before cycle %0d never left", boundary));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // Fresh producers when readers overflow
+  task automatic counter_room(int readers);
+    if (counter_blocker != null && readers_held + readers <= READERS_PER_ROUND) begin
+      readers_held += readers;
+      return;
+    end
+    if (counter_blocker != null) begin
+      release_op(counter_blocker.op[0]);
+      wait_idle();
+    end
+    setup_producers(counter_blocker);
+    readers_held = readers;
+  endtask
+
+  // One access racing one extra cycle
+  task automatic race_trial(int bank, bit write, int offset, output int first, output int second);
+    rob_group g = conflict_group(bank, 2);
+    bit [31:0] data = 0;
+    int start;
+    counter_room(1);
+
+    // take the group offset cycles after the setup edge
+    aligned_start(20, start);
+    send_at(g, start + offset);
+    if (write) apb_write(ADDR_CONFLICT + 12'(4 * bank), 32'(stimulus.next()));
+    else apb_read(ADDR_CONFLICT + 12'(4 * bank), data);
+    check_start(start);
+    wait_out(g);
+    if (g.taken_cycle != start + offset || g.out_cycle != g.taken_cycle + 5)
+      model.fail($sformatf("testbench: race group taken in cycle %0d and out in %0d, planned %0d and %0d",
+                           g.taken_cycle, g.out_cycle, start + offset, start + offset + 5));
+    first = data;
+    if (landing_known) expect_count(bank, data, start + landing, write, 1);
+
+    // read what is left once quiet
+    cycles(8);
+    apb_read(ADDR_CONFLICT + 12'(4 * bank), data);
+    second = data;
+    if (landing_known) expect_count(bank, data, cycle, 0, 1);
+  endtask
+
+  // Find the landing offset. A read must return the extra cycle of every group taken before
+  // it and leave that of every group taken from it on to the next read, never both or neither.
+  task automatic find_landing();
+    int lowest = 1 - int'(PCLK_PERIOD_NS / period_ns);
+    int first;
+    int second;
+    int low;
+    int high;
+    bit found = 0;
+    for (int offset = lowest; offset <= 40 && (!found || offset <= landing + 2); offset++) begin
+      race_trial(0, 0, offset, first, second);
+      model.take_count(0, cycle, low, high);
+      if (low != 1 || high != 1) model.fail($sformatf("testbench: %0d to %0d events in a race trial", low, high));
+      if (first + second != 1 || first > 1)
+        model.fail($sformatf("CONFLICT[0] reads %0d then %0d around one extra cycle taken %0d cycles after the read's setup, expected 1 in all",
+                             first, second, offset));
+      else if (!found && first == 0) begin
+        found = 1;
+        landing = offset;
+      end
+      else if (found && first == 1)
+        model.fail($sformatf("CONFLICT[0] counted a group taken %0d cycles after a read's setup, one taken %0d cycles after it not",
+                             offset, landing));
+      if (model.errors > 0) finish_bench();
+    end
+    if (!found || landing == lowest) begin
+      model.fail("CONFLICT[0]: no read in the sweep both returned an extra cycle and left one to the next");
+      finish_bench();
+    end
+    landing_known = 1;
+    $display("counters: a read returns the extra cycle of a group taken at offset %0d from its setup edge, not one taken at %0d",
+             landing - 1, landing);
+  endtask
+
+  // Distinct registers of one bank
+  function automatic int bank_reads(rob_group g, int bank);
+    int seen [$];
+    for (int s = 0; s < 4; s++)
+      for (int i = 0; i < 2; i++) begin
+        int r = g.op[s].src[i];
+        bit again = 0;
+        if (!g.op[s].valid || !g.op[s].src_used[i] || r / 8 != bank) continue;
+        foreach (seen[j]) if (seen[j] == r) again = 1;
+        if (!again) seen.push_back(r);
+      end
+    return seen.size();
+  endfunction
+
+  function automatic bit calm(int bank);
+    return bank_calm[bank] || cycle < calm_until[bank];
+  endfunction
+
+  // Readers of the producers' registers. A bank whose counter is near an access gets at
+  // most one read a group, so that none of its extra cycles falls close to the access.
+  function automatic rob_group interval_group();
+    int registers [$];
+    int used [4] = '{default: 0};
+    int wanted = stimulus.range(1, OPERANDS);
+    rob_group g;
+    if (readers_held >= READERS_PER_ROUND) return null;
+    if (stimulus.chance(10)) hot_bank = stimulus.below(4);
+    for (int k = 0; k < wanted; k++) begin
+      int r = stimulus.chance(50) ? 8 * hot_bank + stimulus.below(8) : stimulus.below(32);
+      bit again = 0;
+      foreach (registers[j]) if (registers[j] == r) again = 1;
+      if (!again && calm(r / 8) && used[r / 8] > 0) continue;
+      if (!again) used[r / 8]++;
+      registers.push_back(r);
+    end
+    g = reader_group(registers);
+    for (int s = 0; s < 4; s++) if (stimulus.chance(8)) g.op[s].valid = 0;
+    readers_held++;
+    return g;
+  endfunction
+
+  function automatic bit bank_busy(int bank);
+    if (offer != null && bank_reads(offer, bank) > 1) return 1;
+    foreach (model.in_block[k]) if (bank_reads(model.in_block[k], bank) > 1) return 1;
+    return 0;
+  endfunction
+
+  // Timed read in traffic
+  task automatic interval_read(int bank);
+    bit [31:0] data;
+    int start;
+    int waited = 0;
+
+    // let the bank's extra cycles drain
+    bank_calm[bank] = 1;
+    while (bank_busy(bank)) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 1000) begin
+        model.fail($sformatf("groups with extra cycles of bank %0d never left", bank));
+        finish_bench();
+      end
+    end
+
+    // keep the bank calm until well past the boundary
+    aligned_start(20, start);
+    calm_until[bank] = start + landing + CALM_CYCLES;
+    bank_calm[bank] = 0;
+    apb_read(ADDR_CONFLICT + 12'(4 * bank), data);
+    check_start(start);
+    wait_left(start + landing);
+    expect_count(bank, data, start + landing, 0, 1);
+    read_sum[bank] += data;
+    interval_reads[bank]++;
+  endtask
+
+  // Two reads of one counter with no idle cycle between them. The second may reach the core
+  // later than a lone read, never earlier, so the last group before it is taken a cycle
+  // before its boundary and the group after it once it has returned.
+  task automatic back_to_back(int bank);
+    rob_group early = conflict_group(bank, 4);
+    rob_group ahead = conflict_group(bank, 2);
+    rob_group racer = conflict_group(bank, 2);
+    rob_group middle = conflict_group(bank, 3);
+    rob_group last = conflict_group(bank, 2);
+    rob_group after = conflict_group(bank, 2);
+    bit [31:0] data [3];
+    bit error [2];
+    int start [2];
+    int waits;
+    bit first_done = 0;
+    counter_room(6);
+    send(early);
+    wait_out(early);
+    cycles(10);
+
+    // plan the groups around the first boundary
+    aligned_start(40, start[0]);
+    send_at(ahead, start[0] + landing - 1);
+    send_at(racer, start[0] + landing);
+    send_at(middle, start[0] + landing + CALM_CYCLES);
+    fork
+      begin
+        apb_transfer(0, ADDR_CONFLICT + 12'(4 * bank), 0, data[0], error[0], waits, 1);
+        check_start(start[0]);
+        first_done = 1;
+        apb_transfer(0, ADDR_CONFLICT + 12'(4 * bank), 0, data[1], error[1], waits);
+        check_start(start[1]);
+      end
+
+      // the second setup edge comes 12 ns after the first read's ready is seen
+      begin
+        wait (first_done);
+        start[1] = cycle_at(now_in_ps() + longint'(1.2 * PCLK_PERIOD_NS * 1000.0));
+        send_at(last, start[1] + landing - 1);
+      end
+    join
+    if (error[0] || error[1]) model.fail($sformatf("back-to-back reads of CONFLICT[%0d] ended with pslverr", bank));
+
+    // read what is left once quiet
+    send(after);
+    wait_out(after);
+    cycles(8);
+    apb_read(ADDR_CONFLICT + 12'(4 * bank), data[2]);
+    if (ahead.out_cycle != ahead.taken_cycle + 5 || last.out_cycle != last.taken_cycle + 5 ||
+        middle.taken_cycle >= last.taken_cycle - 8)
+      model.fail("testbench: back-to-back groups met each other");
+    expect_count(bank, data[0], start[0] + landing, 0, 1);
+    expect_count(bank, data[1], start[1] + landing, 0, 1);
+    expect_count(bank, data[2], cycle, 0, 1);
+    if (data[0] != 4 || data[1] != 4 || data[2] != 1)
+      model.fail($sformatf("CONFLICT[%0d] back-to-back reads return %0d, %0d and then %0d, expected 4, 4 and 1",
+                           bank, data[0], data[1], data[2]));
+  endtask
+
+  task automatic test_counters();
+    int first;
+    int second;
+    int unsigned counts [4];
+    int order [4] = '{0, 1, 2, 3};
+    set_ctrl(32'h2);
+
+    $display("counters: a read in each cycle around one extra cycle of bank 0");
+    find_landing();
+
+    $display("counters: reads and writes racing an extra cycle on every bank");
+    for (int bank = 0; bank < 4; bank++)
+      for (int write = 0; write < 2; write++)
+        for (int offset = landing - 1; offset <= landing + 1; offset++) begin
+          race_trial(bank, write, offset, first, second);
+          if (model.errors > 0) finish_bench();
+        end
+
+    $display("counters: back-to-back reads");
+    for (int bank = 0; bank < 4; bank++) back_to_back(bank);
+
+    $display("counters: reads at intervals in traffic");
+    read_conflicts(counts);
+    model.clear_event_totals();
+    for (int round = 0; round < 5; round++) begin
+      counter_room(READERS_PER_ROUND);
+      readers_held = 0;
+      traffic = 3;
+      offer_percent = 5;
+      while (readers_held < READERS_PER_ROUND) begin
+        shuffle_banks(order);
+        foreach (order[k]) begin
+          cycles(stimulus.range(0, 30));
+          interval_read(order[k]);
+        end
+      end
+      traffic = 0;
+      offer_percent = 100;
+      wait_idle_except_blocker();
+    end
+
+    // check the sum over every read against the total
+    read_conflicts(counts);
+    foreach (counts[b]) begin
+      read_sum[b] += counts[b];
+      if (model.events_low[b] != model.events_high[b])
+        model.fail($sformatf("testbench: bank %0d has %0d to %0d extra cycles", b, model.events_low[b],
+                             model.events_high[b]));
+      else if (read_sum[b] != longint'(model.events_low[b]))
+        model.fail($sformatf("CONFLICT[%0d] reads add up to %0d, %0d extra cycles counted", b, read_sum[b],
+                             model.events_low[b]));
+    end
+    $display("counters: %0d %0d %0d %0d reads in traffic, adding up to %0d %0d %0d %0d extra cycles; %0d reads checked",
+             interval_reads[0], interval_reads[1], interval_reads[2], interval_reads[3],
+             read_sum[0], read_sum[1], read_sum[2], read_sum[3], counter_reads);
+    release_op(counter_blocker.op[0]);
+    counter_blocker = null;
+    wait_idle();
+    set_ctrl(32'h3);
+  endtask
+
+  function automatic void shuffle_banks(ref int order [4]);
+    for (int k = 3; k > 0; k--) begin
+      int other = stimulus.below(k + 1);
+      int held = order[k];
+      order[k] = order[other];
+      order[other] = held;
+    end
+  endfunction
+
   // Source registers over the free operands of a group, in random order
   function automatic void spread_sources(rob_group g, int registers [$]);
     int free [$];
@@ -1925,6 +2331,7 @@ module yampa_rob_tb;
     stimulus = new(seed * 7919 + 13);
     bus_copies = new(seed * 104729 + 17);
     pclk_offset_ns = 0.37 + stimulus.below(900) / 100.0;
+    offset_drawn = 1;
     $display("test %s, seed %0d, clk period %0.3f ns, pclk offset %0.2f ns", test_name,
              seed, period_ns, pclk_offset_ns);
     fork
