// Rename stage
module yampa_rob_rename
  import yampa_rob_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic [GROUP_W-1:0]        flush_group,
  input  logic [GROUP_W-1:0]        head_group,

  input  logic                      d0_valid,
  input  logic [SLOTS-1:0]          d0_slot_valid,
  input  logic [SLOTS*REG_W-1:0]    d0_src0,
  input  logic [SLOTS*REG_W-1:0]    d0_src1,
  input  logic [SLOTS-1:0]          d0_src0_used,
  input  logic [SLOTS-1:0]          d0_src1_used,
  input  logic [SLOTS*REG_W-1:0]    d0_dst,
  input  logic [SLOTS-1:0]          d0_dst_used,
  output logic                      d0_hold,

  output logic                      alloc_valid,
  output logic [GROUP_W-1:0]        alloc_group,
  output logic [SLOTS-1:0]          alloc_slot_valid,
  output logic                      dstm_wen,
  output logic [GROUP_W-1:0]        dstm_waddr,
  output logic [SLOTS*16-1:0]       dstm_wdata,

  input  logic [SLOTS-1:0]          ret_clr_valid,
  input  logic [SLOTS*REG_W-1:0]    ret_clr_reg,
  input  logic [SLOTS*TAG_W-1:0]    ret_clr_tag,

  input  logic [BANKS-1:0]          wbp_valid,
  input  logic [BANKS*TAG_W-1:0]    wbp_tag,

  output logic                      d2_valid,
  output logic [GROUP_W-1:0]        d2_group,
  output logic [SLOTS-1:0]          d2_slot_valid,
  output logic [OPERANDS-1:0]       d2_src_used,
  output logic [OPERANDS-1:0]       d2_src_rob,
  output logic [OPERANDS*TAG_W-1:0] d2_src_tag,
  output logic [OPERANDS*REG_W-1:0] d2_src_reg,
  output logic [OPERANDS-1:0]       d2_src_written,
  input  logic                      d2_hold
);

  localparam int SLOT_W = TAG_W - GROUP_W;
  localparam int PAYLOAD_W = GROUP_W + SLOTS + OPERANDS * (2 + TAG_W + REG_W);

  logic [GROUP_W-1:0]        tail_q;
  logic [GROUP_W-1:0]        tail_d;
  logic [GROUP_W-1:0]        in_flight;
  logic                      head_low_q;
  logic                      full_stay_q;
  logic                      full_step_q;
  logic                      full;
  logic                      run;

  logic                      alias_valid_q [REGS];
  logic [TAG_W-1:0]          alias_tag_q [REGS];
  logic                      alias_valid_d [REGS];
  logic [TAG_W-1:0]          alias_tag_d [REGS];
  logic                      alias_written_q [REGS];
  logic                      alias_written_d [REGS];

  logic [SLOTS-1:0]          writer;
  logic [OPERANDS*REG_W-1:0] src_reg;
  logic [OPERANDS-1:0]       src_used;
  logic [OPERANDS-1:0]       src_rob;
  logic [OPERANDS*TAG_W-1:0] src_tag;
  logic [OPERANDS-1:0]       src_written;

  logic [PAYLOAD_W-1:0]      renamed;
  logic [PAYLOAD_W-1:0]      buffer_q;
  logic                      buffer_valid_q;
  logic                      buffer_select_q;
  logic [OPERANDS*TAG_W-1:0] buffer_tag;
  logic [OPERANDS-1:0]       buffer_written_q;
  logic [OPERANDS-1:0]       buffer_snoop;
  logic [PAYLOAD_W-1:0]      d2_q;
  logic                      d2_valid_q;
  logic [OPERANDS-1:0]       d2_written_q;

  // Check for a full ROB from registers. Both outcomes for the next cycle are
  // registered, and a change of the head's low bit tells which one holds,
  // because the head moves by one group a cycle at most.
  assign in_flight = tail_d - head_group;

  always_ff @(posedge clk) begin
    head_low_q <= head_group[0];
    full_stay_q <= ~rst & (in_flight >= GROUP_W'(MAX_GROUPS));
    full_step_q <= ~rst & (in_flight - GROUP_W'(1) >= GROUP_W'(MAX_GROUPS));
  end

  assign full = (head_group[0] ^ head_low_q) ? full_step_q : full_stay_q;

  // Rename only into an empty buffer, so a D2 hold never reaches the alias table
  assign run = d0_valid & ~buffer_valid_q & ~full & ~flush & ~rst;
  assign d0_hold = d0_valid & ~run;

  // Mark the slots that write a register
  assign writer = d0_slot_valid & d0_dst_used;

  // Gather sources by operand
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      src_reg[(2*s)*REG_W +: REG_W] = d0_src0[s*REG_W +: REG_W];
      src_reg[(2*s+1)*REG_W +: REG_W] = d0_src1[s*REG_W +: REG_W];
      src_used[2*s] = d0_slot_valid[s] & d0_src0_used[s];
      src_used[2*s+1] = d0_slot_valid[s] & d0_src1_used[s];
    end
  end

  // Look up producers, earlier slots of the group override the table. The
  // written bit also takes this cycle's writebacks, so that it matches the
  // entry's status when the group first reaches D2.
  always_comb begin
    logic [REG_W-1:0] source;
    logic             found;
    logic [TAG_W-1:0] producer;
    logic             written;
    for (int i = 0; i < OPERANDS; i++) begin
      source = src_reg[i*REG_W +: REG_W];
      found = alias_valid_q[source];
      producer = alias_tag_q[source];
      written = alias_written_q[source];
      for (int k = 0; k < BANKS; k++) begin
        if (wbp_valid[k] && wbp_tag[k*TAG_W +: TAG_W] == producer) begin
          written = 1'b1;
        end
      end
      for (int t = 0; t < i / 2; t++) begin
        if (writer[t] && d0_dst[t*REG_W +: REG_W] == source) begin
          found = 1'b1;
          producer = {tail_q, SLOT_W'(t)};
          written = 1'b0;
        end
      end
      src_rob[i] = src_used[i] & found;
      src_tag[i*TAG_W +: TAG_W] = src_rob[i] ? producer : '0;
      src_written[i] = src_rob[i] & written;
    end
  end

  // Update the alias table, a rename beats a retirement clear. The written
  // bits follow every presented writeback, not only the taken ones, to keep
  // the judgement off this logic. A producer named here or in a renamed group
  // is in flight or already written, so a discarded writeback of its tag
  // never changes its bit.
  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      alias_valid_d[r] = alias_valid_q[r];
      alias_tag_d[r] = alias_tag_q[r];
      alias_written_d[r] = alias_written_q[r];
      for (int k = 0; k < BANKS; k++) begin
        if (wbp_valid[k] && wbp_tag[k*TAG_W +: TAG_W] == alias_tag_q[r]) begin
          alias_written_d[r] = 1'b1;
        end
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (ret_clr_valid[k] && ret_clr_reg[k*REG_W +: REG_W] == REG_W'(r) && ret_clr_tag[k*TAG_W +: TAG_W] == alias_tag_q[r]) begin
          alias_valid_d[r] = 1'b0;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (run && writer[s] && d0_dst[s*REG_W +: REG_W] == REG_W'(r)) begin
          alias_valid_d[r] = 1'b1;
          alias_tag_d[r] = {tail_q, SLOT_W'(s)};
          alias_written_d[r] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REGS; r++) begin
      alias_valid_q[r] <= alias_valid_d[r] & ~rst & ~flush;
      alias_tag_q[r] <= alias_tag_d[r];
      alias_written_q[r] <= alias_written_d[r];
    end
  end

  // Advance the tail
  always_comb begin
    if (rst) begin
      tail_d = '0;
    end else if (flush) begin
      tail_d = flush_group;
    end else if (run) begin
      tail_d = tail_q + 1'b1;
    end else begin
      tail_d = tail_q;
    end
  end

  always_ff @(posedge clk) begin
    tail_q <= tail_d;
  end

  // Allocate the group
  assign alloc_valid = run;
  assign alloc_group = tail_q;
  assign alloc_slot_valid = d0_slot_valid;

  // Write the destination fields
  assign dstm_wen = run;
  assign dstm_waddr = tail_q;
  always_comb begin
    dstm_wdata = '0;
    for (int s = 0; s < SLOTS; s++) begin
      dstm_wdata[s*16 +: REG_W] = d0_dst[s*REG_W +: REG_W];
      dstm_wdata[s*16+REG_W] = d0_dst_used[s];
    end
  end

  assign renamed = {src_reg, src_tag, src_rob, src_used, d0_slot_valid, tail_q};

  // Park every renamed group in the buffer, marked full only behind a hold
  always_ff @(posedge clk) begin
    if (run) begin
      buffer_q <= renamed;
    end
  end

  // Snoop the writebacks for the buffered group
  assign buffer_tag = buffer_q[GROUP_W+SLOTS+2*OPERANDS +: OPERANDS*TAG_W];

  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      buffer_snoop[i] = buffer_written_q[i];
      for (int k = 0; k < BANKS; k++) begin
        if (wbp_valid[k] && wbp_tag[k*TAG_W +: TAG_W] == buffer_tag[i*TAG_W +: TAG_W]) begin
          buffer_snoop[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      buffer_written_q <= src_written;
    end else begin
      buffer_written_q <= buffer_snoop;
    end
  end

  // Keep a copy of the buffer flag for the D2 load select, so that run and
  // the allocation behind it stay off the select's fan-out
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      buffer_valid_q <= 1'b0;
      buffer_select_q <= 1'b0;
    end else begin
      buffer_valid_q <= d2_hold & (buffer_valid_q | run);
      buffer_select_q <= d2_hold & (buffer_valid_q | run);
    end
  end

  // Load D2 from the buffer first
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      d2_valid_q <= 1'b0;
    end else if (!d2_hold) begin
      d2_valid_q <= buffer_valid_q | run;
    end
  end

  always_ff @(posedge clk) begin
    if (!d2_hold) begin
      d2_q <= buffer_select_q ? buffer_q : renamed;
      d2_written_q <= buffer_select_q ? buffer_snoop : src_written;
    end
  end

  assign d2_valid = d2_valid_q;
  assign d2_group = d2_q[0 +: GROUP_W];
  assign d2_slot_valid = d2_q[GROUP_W +: SLOTS];
  assign d2_src_used = d2_q[GROUP_W+SLOTS +: OPERANDS];
  assign d2_src_rob = d2_q[GROUP_W+SLOTS+OPERANDS +: OPERANDS];
  assign d2_src_tag = d2_q[GROUP_W+SLOTS+2*OPERANDS +: OPERANDS*TAG_W];
  assign d2_src_reg = d2_q[GROUP_W+SLOTS+OPERANDS*(2+TAG_W) +: OPERANDS*REG_W];
  assign d2_src_written = d2_written_q;

endmodule
