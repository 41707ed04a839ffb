// Result cache
module yampa_rob_result_cache
  import yampa_rob_pkg::*;
#(
  parameter int RESULT_CACHE_ENTRIES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      flush,
  input  logic                      cfg_cache_en,

  input  logic                      alloc_valid,
  input  logic [GROUP_W-1:0]        alloc_group,

  input  logic [BANKS-1:0]          wbp_valid,
  input  logic [BANKS-1:0]          wbq_valid,
  input  logic [BANKS*TAG_W-1:0]    wbq_tag,
  input  logic [BANKS*XLEN-1:0]     wbq_value,

  input  logic [OPERANDS*TAG_W-1:0] rc_lookup_tag,
  input  logic [OPERANDS-1:0]       rc_lookup_valid,
  output logic [OPERANDS-1:0]       rc_hit,
  output logic [OPERANDS*XLEN-1:0]  rc_value
);

  localparam int LINES = RESULT_CACHE_ENTRIES;
  localparam int PAIRS = LINES * (LINES - 1) / 2;
  localparam int SLOT_W = TAG_W - GROUP_W;

  // Age classes, oldest first
  localparam logic [1:0] AGE_DROPPED = 2'd0;
  localparam logic [1:0] AGE_KEPT = 2'd1;
  localparam logic [1:0] AGE_HIT = 2'd2;

  logic [LINES-1:0]   valid_q;
  logic [TAG_W-1:0]   tag_q [LINES];
  logic [XLEN-1:0]    value_q [LINES];
  logic [PAIRS-1:0]   order_q;
  logic [PAIRS-1:0]   order_d;
  logic [LINES-1:0]   older [LINES];
  logic [3:0]         rank [LINES];

  logic [BANKS-1:0]       pending_valid_q;
  logic [BANKS*TAG_W-1:0] pending_tag_q;
  logic [BANKS*XLEN-1:0]  pending_value_q;
  logic                   pending_clk;

  logic [BANKS-1:0]   insert;
  logic [BANKS-1:0]   filled;
  logic [BANKS-1:0]   rank_hot [LINES];
  logic [1:0]         insert_rank [BANKS];
  logic [BANKS-1:0]   line_insert [LINES];
  logic [LINES-1:0]   written;
  logic [TAG_W-1:0]   tag_d [LINES];
  logic [XLEN-1:0]    value_d [LINES];
  logic               value_clk;

  logic [LINES-1:0]   line_hit [OPERANDS];
  logic [LINES-1:0]   touched;
  logic [LINES-1:0]   dropped;
  logic [1:0]         age [LINES];
  logic [PAIRS-1:0]   order_kept;

  // Position of line pair (first, second) in the order bits, first < second
  function automatic int pair_index(int first, int second);
    return first * LINES - (first * (first + 1)) / 2 + second - first - 1;
  endfunction

  // Expand the order bits, older[i][j] when line i is older than line j
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      for (int j = 0; j < LINES; j++) begin
        if (i < j) begin
          older[i][j] = order_q[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~order_q[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Count the lines older than each line
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < LINES; j++) begin
        rank[i] = rank[i] + {3'b000, older[j][i]};
      end
    end
  end

  // Decode the ranks that can take an insert
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      for (int n = 0; n < BANKS; n++) begin
        rank_hot[l][n] = rank[l] == 4'(n);
      end
    end
  end

  // Hold the taken writebacks for a cycle, which keeps the judgement off the
  // line and order updates. A flush drops them with the lines.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pending_valid_q <= '0;
    end else begin
      pending_valid_q <= wbq_valid;
    end
  end

  yampa_rob_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (|wbp_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_tag_q <= wbq_tag;
    pending_value_q <= wbq_value;
  end

  // Take writebacks that are not in the group being allocated
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      insert[k] = pending_valid_q[k] & cfg_cache_en & ~rst;
      if (alloc_valid && pending_tag_q[k*TAG_W+SLOT_W +: GROUP_W] == alloc_group) begin
        insert[k] = 1'b0;
      end
    end
  end

  // Pack the inserts onto the oldest lines
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      insert_rank[k] = '0;
      for (int m = 0; m < k; m++) begin
        insert_rank[k] = insert_rank[k] + {1'b0, insert[m]};
      end
    end
    for (int l = 0; l < LINES; l++) begin
      for (int k = 0; k < BANKS; k++) begin
        line_insert[l][k] = insert[k] & (rank[l] == {2'b00, insert_rank[k]});
      end
    end
  end

  // Mark the inserted lines from the count of inserts, which is shorter than
  // the packing above and feeds the order update
  always_comb begin
    filled = '0;
    for (int k = 0; k < BANKS; k++) begin
      filled = filled | ({filled[BANKS-2:0], 1'b1} & {BANKS{insert[k]}});
    end
    for (int l = 0; l < LINES; l++) begin
      written[l] = |(rank_hot[l] & filled);
    end
  end

  // Select the data written to each line
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      tag_d[l] = '0;
      value_d[l] = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (line_insert[l][k]) begin
          tag_d[l] = tag_d[l] | pending_tag_q[k*TAG_W +: TAG_W];
          value_d[l] = value_d[l] | pending_value_q[k*XLEN +: XLEN];
        end
      end
    end
  end

  // Look up the operands
  always_comb begin
    touched = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      rc_hit[i] = 1'b0;
      rc_value[i*XLEN +: XLEN] = '0;
      for (int l = 0; l < LINES; l++) begin
        line_hit[i][l] = rc_lookup_valid[i] & cfg_cache_en & valid_q[l] & (tag_q[l] == rc_lookup_tag[i*TAG_W +: TAG_W]);
        if (line_hit[i][l]) begin
          rc_hit[i] = 1'b1;
          rc_value[i*XLEN +: XLEN] = rc_value[i*XLEN +: XLEN] | value_q[l];
        end
      end
      touched = touched | line_hit[i];
    end
  end

  // Drop lines of the group being allocated
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      dropped[l] = alloc_valid & valid_q[l] & (tag_q[l][SLOT_W +: GROUP_W] == alloc_group);
    end
  end

  // Reorder lines, oldest first: dropped, kept, inserted, hit. An inserted
  // line counts as inserted even when it is also hit or dropped. The order
  // without inserts is found first, and the late written bits only pick.
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      if (dropped[l]) begin
        age[l] = AGE_DROPPED;
      end else if (touched[l]) begin
        age[l] = AGE_HIT;
      end else begin
        age[l] = AGE_KEPT;
      end
    end
    for (int i = 0; i < LINES; i++) begin
      for (int j = i + 1; j < LINES; j++) begin
        if (age[i] == age[j]) begin
          order_kept[pair_index(i, j)] = order_q[pair_index(i, j)];
        end else begin
          order_kept[pair_index(i, j)] = age[i] < age[j];
        end
        if (written[i] && written[j]) begin
          order_d[pair_index(i, j)] = order_q[pair_index(i, j)];
        end else if (written[i]) begin
          order_d[pair_index(i, j)] = age[j] == AGE_HIT;
        end else if (written[j]) begin
          order_d[pair_index(i, j)] = age[i] != AGE_HIT;
        end else begin
          order_d[pair_index(i, j)] = order_kept[pair_index(i, j)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_q <= '1;
    end else begin
      order_q <= order_d;
    end
  end

  // Update the line valid bits
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~dropped) | written;
    end
  end

  // Gate the tags and values while nothing is inserted
  yampa_rob_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (|insert),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (written[l]) begin
        tag_q[l] <= tag_d[l];
        value_q[l] <= value_d[l];
      end
    end
  end

endmodule
