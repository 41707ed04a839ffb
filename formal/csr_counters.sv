// Conflict counter properties
module csr_counters
  import yampa_rob_pkg::*;
(
  input logic                clk,
  input logic                rst,
  input logic                access,
  input logic [2:0]          access_index,
  input logic [31:0]         csr_ack_data,
  input logic [BANKS-1:0]    conflict_event,
  input logic                cfg_count_en,
  input logic [BANKS-1:0]    conflict_seen,
  input logic [16*BANKS-1:0] count_low,
  input logic [16*BANKS-1:0] count_high,
  input logic [16*BANKS-1:0] count_high_next
);

  // Hold the bind below to the bank count
  if (BANKS != 4) begin : g_banks
    $error("csr_counters binds four banks, the package has %0d", BANKS);
  end

  // Mark the cycles that have a past
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        restart;
    logic        carry;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] high_next;
    logic [31:0] count;
    logic [31:0] reference;

    assign restart = access && access_index == {1'b1, 2'(b)};
    assign low = count_low[16*b +: 16];
    assign high = count_high[16*b +: 16];
    assign high_next = count_high_next[16*b +: 16];
    assign count = {high, low};
    assign carry = !rst && !restart && conflict_seen[b] && &low;

    // Count the events since the last restart, modulo 2^32. The reference
    // has no initial value, so a trace may start from any count.
    always_ff @(posedge clk) begin
      if (rst) begin
        reference <= '0;
      end
      else if (restart) begin
        reference <= 32'(conflict_seen[b]);
      end
      else begin
        reference <= reference + 32'(conflict_seen[b]);
      end
    end

    // Start from any count whose high sum is in step
    always_ff @(posedge clk) begin
      if (!started) begin
        assume (count == reference);
        assume (low <= 16'd1 || high_next == high + 16'd1);
      end
    end

    // Hold the counter to the reference in every cycle. The registered sum
    // is stale for one cycle after the high half changes, which leaves the
    // low half at 0 or 1, far from its next carry.
    always_comb begin
      matches_reference: assert (count == reference);
      high_sum_ready: assert (low <= 16'd1 || high_next == high + 16'd1);
    end

    // Check each step against the cycle before
    always_ff @(posedge clk) begin
      if (started) begin
        if ($past(restart)) begin
          returns_count: assert (csr_ack_data == $past(reference));
        end
        if ($past(restart && !rst)) begin
          restarts_from_event: assert (count == 32'($past(conflict_seen[b])));
        end
        if ($past(!rst && !restart && !carry)) begin
          counts_event: assert (count == $past(count) + 32'($past(conflict_seen[b])));
        end
        if ($past(carry && high != 16'hffff)) begin
          carries: assert (high == $past(high) + 16'd1 && low == '0);
        end
        if ($past(carry && high == 16'hffff)) begin
          wraps: assert (count == '0);
        end
        if ($past(rst)) begin
          resets: assert (count == '0);
        end
        if ($past(!rst)) begin
          gates_events: assert (conflict_seen[b] == $past(conflict_event[b] && cfg_count_en));
        end
      end
    end

    // Reach the carry, the wrap and accesses around them and after a reset
    always_ff @(posedge clk) begin
      if (started) begin
        carry_reached: cover ($past(carry && high != 16'hffff));
        wrap_reached: cover ($past(carry && high == 16'hffff));
        access_at_carry: cover (!rst && restart && conflict_seen[b] && &low);
        access_after_carry: cover ($past(carry) && !rst && restart && conflict_seen[b]);
        access_after_access: cover ($past(restart && !rst) && !rst && restart && conflict_seen[b]);
        access_after_reset: cover ($past(rst) && !rst && restart);
      end
    end
  end

endmodule

bind yampa_rob_csr csr_counters u_counters (
  .clk             (clk),
  .rst             (rst),
  .access          (access),
  .access_index    (access_index),
  .csr_ack_data    (csr_ack_data),
  .conflict_event  (conflict_event),
  .cfg_count_en    (cfg_count_en),
  .conflict_seen   (conflict_seen),
  .count_low       ({g_counter[3].count_low, g_counter[2].count_low, g_counter[1].count_low, g_counter[0].count_low}),
  .count_high      ({g_counter[3].count_high, g_counter[2].count_high, g_counter[1].count_high, g_counter[0].count_high}),
  .count_high_next ({g_counter[3].count_high_next, g_counter[2].count_high_next, g_counter[1].count_high_next, g_counter[0].count_high_next})
);
