// Operand stages
module yampa_rob_operand
  import yampa_rob_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic                      scan_en,

  input  logic                      d2_valid,
  input  logic [GROUP_W-1:0]        d2_group,
  input  logic [SLOTS-1:0]          d2_slot_valid,
  input  logic [OPERANDS-1:0]       d2_src_used,
  input  logic [OPERANDS-1:0]       d2_src_rob,
  input  logic [OPERANDS*TAG_W-1:0] d2_src_tag,
  input  logic [OPERANDS*REG_W-1:0] d2_src_reg,
  input  logic [OPERANDS-1:0]       d2_src_written,
  output logic                      d2_hold,

  output logic [OPERANDS*TAG_W-1:0] rc_lookup_tag,
  output logic [OPERANDS-1:0]       rc_lookup_valid,
  input  logic [OPERANDS-1:0]       rc_hit,
  input  logic [OPERANDS*XLEN-1:0]  rc_value,

  input  logic [BANKS*QUEUE_DEPTH-1:0]         wq_live,
  input  logic [BANKS*QUEUE_DEPTH*GROUP_W-1:0] wq_group,
  output logic [BANKS*QUEUE_DEPTH-1:0]         fwd_select,
  input  logic [BANKS*XLEN-1:0]                fwd_value,

  output logic [OPERANDS*REG_W-1:0] arf_raddr,
  input  logic [OPERANDS*XLEN-1:0]  arf_rdata,

  output logic [BANKS-1:0]          opm_ren,
  output logic [BANKS*GROUP_W-1:0]  opm_raddr,
  input  logic [BANKS*XLEN-1:0]     opm_rdata,

  input  logic [BANKS-1:0]          wbp_valid,
  input  logic [BANKS*TAG_W-1:0]    wbp_tag,
  input  logic [BANKS*XLEN-1:0]     wbp_value,

  output logic [BANKS-1:0]          conflict_event,

  output logic                      opnd_valid,
  output logic [GROUP_W-1:0]        opnd_group,
  output logic [SLOTS-1:0]          opnd_slot_valid,
  output logic [OPERANDS*XLEN-1:0]  opnd_value,
  output logic [OPERANDS-1:0]       opnd_ready,
  output logic [OPERANDS*TAG_W-1:0] opnd_tag
);

  localparam int BANK_W = TAG_W - GROUP_W;

  // D2 state
  logic                      first_q;
  logic [OPERANDS-1:0]       lookup;
  logic [OPERANDS-1:0]       need_read;
  logic [OPERANDS-1:0]       ready_now;
  logic [OPERANDS-1:0]       pending;
  logic [OPERANDS-1:0]       first_in_bank;
  logic [OPERANDS-1:0]       served;
  logic [OPERANDS-1:0]       same_bank [OPERANDS];
  logic [OPERANDS-1:0]       same_tag [OPERANDS];
  logic [BANKS-1:0]          bank_hot [OPERANDS];
  logic [BANKS-1:0]          snoop_bus [OPERANDS];
  logic [OPERANDS-1:0]       snoop_hit;
  logic [XLEN-1:0]           snoop_value [OPERANDS];
  logic [OPERANDS-1:0]       capture_en;
  logic [XLEN-1:0]           capture_d [OPERANDS];
  logic [XLEN-1:0]           capture_q [OPERANDS];
  logic                      capture_clk;

  // Bank read results
  logic [QUEUE_DEPTH-1:0]    queue_match [OPERANDS];
  logic [BANKS-1:0]          fwd_hit;
  logic [BANKS-1:0]          fwd_hit_q;
  logic [XLEN-1:0]           fwd_value_q [BANKS];
  logic [XLEN-1:0]           bank_data [BANKS];

  // Lane state, for the held D2 group or else for the group in D3
  logic [OPERANDS-1:0]       ready_q;
  logic [OPERANDS-1:0]       pending_q;
  logic [OPERANDS-1:0]       served_q;

  // D3 state
  logic                      d3_valid_q;
  logic [GROUP_W-1:0]        d3_group_q;
  logic [SLOTS-1:0]          d3_slot_valid_q;
  logic [OPERANDS*TAG_W-1:0] d3_tag_q;
  logic [BANKS-1:0]          d3_snoop_bus [OPERANDS];
  logic [OPERANDS-1:0]       d3_snoop_hit;
  logic [XLEN-1:0]           d3_snoop_value [OPERANDS];
  logic [XLEN-1:0]           d3_value [OPERANDS];
  logic                      out_clk;

  // Output registers
  logic                      opnd_valid_q;
  logic [GROUP_W-1:0]        opnd_group_q;
  logic [SLOTS-1:0]          opnd_slot_valid_q;
  logic [OPERANDS*XLEN-1:0]  opnd_value_q;
  logic [OPERANDS-1:0]       opnd_ready_q;
  logic [OPERANDS*TAG_W-1:0] opnd_tag_q;

  // Send lookups to the cache and the ARF
  assign lookup = d2_src_rob & {OPERANDS{d2_valid & first_q}};
  assign rc_lookup_valid = lookup;
  assign rc_lookup_tag = d2_src_tag;
  assign arf_raddr = d2_src_reg;

  // Classify the producers in the first D2 cycle
  assign need_read = lookup & ~rc_hit & d2_src_written;
  assign ready_now = ~d2_src_rob | rc_hit | d2_src_written | snoop_hit;

  // Compare operand pairs
  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      bank_hot[i] = '0;
      bank_hot[i][d2_src_tag[i*TAG_W +: BANK_W]] = 1'b1;
      for (int j = 0; j < OPERANDS; j++) begin
        same_bank[i][j] = d2_src_tag[i*TAG_W +: BANK_W] == d2_src_tag[j*TAG_W +: BANK_W];
        same_tag[i][j] = d2_src_tag[i*TAG_W +: TAG_W] == d2_src_tag[j*TAG_W +: TAG_W];
      end
    end
  end

  // Keep the reads still owed by a held group
  assign pending = need_read | (pending_q & {OPERANDS{d2_valid & ~first_q}});

  // Serve the oldest read of each bank and every operand that shares it
  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      first_in_bank[i] = pending[i];
      for (int j = 0; j < i; j++) begin
        if (pending[j] && same_bank[j][i]) begin
          first_in_bank[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < OPERANDS; i++) begin
      served[i] = 1'b0;
      for (int j = 0; j <= i; j++) begin
        if (first_in_bank[j] && same_tag[j][i]) begin
          served[i] = pending[i];
        end
      end
    end
  end

  // Flag a bank that still owes a read after this cycle
  always_comb begin
    conflict_event = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      for (int j = i + 1; j < OPERANDS; j++) begin
        if (pending[i] && pending[j] && same_bank[i][j] && !same_tag[i][j]) begin
          conflict_event = conflict_event | bank_hot[i];
        end
      end
    end
  end

  assign d2_hold = |conflict_event;

  // Drive the macro read ports
  always_comb begin
    opm_ren = '0;
    opm_raddr = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (pending[i] && bank_hot[i][b]) begin
          opm_ren[b] = 1'b1;
        end
        if (first_in_bank[i] && bank_hot[i][b]) begin
          opm_raddr[b*GROUP_W +: GROUP_W] = opm_raddr[b*GROUP_W +: GROUP_W] | d2_src_tag[i*TAG_W+BANK_W +: GROUP_W];
        end
      end
    end
  end

  // Compare every operand with the taken entries of its bank's queue
  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        logic [BANK_W-1:0] bank;
        logic [GROUP_W-1:0] group;
        bank = d2_src_tag[i*TAG_W +: BANK_W];
        group = wq_group[(int'(bank)*QUEUE_DEPTH+e)*GROUP_W +: GROUP_W];
        queue_match[i][e] = wq_live[int'(bank)*QUEUE_DEPTH+e] && group == d2_src_tag[i*TAG_W+BANK_W +: GROUP_W];
      end
    end
  end

  // Select the matches of the operand that each bank serves
  always_comb begin
    fwd_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < OPERANDS; i++) begin
        if (first_in_bank[i] && bank_hot[i][b]) begin
          fwd_select[b*QUEUE_DEPTH +: QUEUE_DEPTH] = fwd_select[b*QUEUE_DEPTH +: QUEUE_DEPTH] | queue_match[i];
        end
      end
      fwd_hit[b] = |fwd_select[b*QUEUE_DEPTH +: QUEUE_DEPTH];
    end
  end

  // Register the queue lookup beside the macro read. An entry that drains at
  // the end of the read cycle still hits in the queue, which covers the
  // macro's read of the address it writes in that cycle. An entry that drained
  // earlier is in the macro, and is not written again until it is reused.
  always_ff @(posedge capture_clk) begin
    fwd_hit_q <= fwd_hit;
    for (int b = 0; b < BANKS; b++) begin
      fwd_value_q[b] <= fwd_value[b*XLEN +: XLEN];
    end
  end

  // Pick the queue value or the macro data of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (fwd_hit_q[b]) begin
        bank_data[b] = fwd_value_q[b];
      end else begin
        bank_data[b] = opm_rdata[b*XLEN +: XLEN];
      end
    end
  end

  // Snoop the presented writebacks in D2, before their judgement. Only an
  // operand that is not ready takes one, and its producer is in flight with
  // no writeback yet, so every presented writeback of its tag is taken except
  // a second one in the same cycle. The lowest bus wins, as in the judgement.
  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      for (int k = 0; k < BANKS; k++) begin
        snoop_bus[i][k] = wbp_valid[k] && wbp_tag[k*TAG_W +: TAG_W] == d2_src_tag[i*TAG_W +: TAG_W];
        for (int a = 0; a < k; a++) begin
          if (wbp_valid[a] && wbp_tag[a*TAG_W +: TAG_W] == d2_src_tag[i*TAG_W +: TAG_W]) begin
            snoop_bus[i][k] = 1'b0;
          end
        end
      end
      snoop_hit[i] = |snoop_bus[i];
      snoop_value[i] = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (snoop_bus[i][k]) begin
          snoop_value[i] = snoop_value[i] | wbp_value[k*XLEN +: XLEN];
        end
      end
    end
  end

  // Choose what each capture register takes
  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      capture_en[i] = 1'b0;
      capture_d[i] = capture_q[i];
      if (first_q) begin
        capture_en[i] = 1'b1;
        if (!d2_src_used[i]) begin
          capture_d[i] = '0;
        end else if (!d2_src_rob[i]) begin
          capture_d[i] = arf_rdata[i*XLEN +: XLEN];
        end else if (rc_hit[i]) begin
          capture_d[i] = rc_value[i*XLEN +: XLEN];
        end else begin
          capture_d[i] = snoop_value[i];
        end
      end else if (served_q[i]) begin
        capture_en[i] = 1'b1;
        capture_d[i] = bank_data[d2_src_tag[i*TAG_W +: BANK_W]];
      end else if (!ready_q[i] && snoop_hit[i]) begin
        capture_en[i] = 1'b1;
        capture_d[i] = snoop_value[i];
      end
    end
  end

  // Gate the capture registers while D2 is empty
  yampa_rob_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (d2_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < OPERANDS; i++) begin
      if (capture_en[i]) begin
        capture_q[i] <= capture_d[i];
      end
    end
  end

  // Update the lane state
  always_ff @(posedge clk) begin
    if (first_q) begin
      ready_q <= ready_now;
    end else begin
      ready_q <= ready_q | snoop_hit;
    end
    served_q <= served;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pending_q <= '0;
      first_q <= 1'b1;
    end else begin
      pending_q <= pending & ~served;
      first_q <= ~d2_hold;
    end
  end

  // Move the group to D3
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      d3_valid_q <= 1'b0;
    end else begin
      d3_valid_q <= d2_valid & ~d2_hold;
    end
  end

  always_ff @(posedge clk) begin
    d3_group_q <= d2_group;
    d3_slot_valid_q <= d2_slot_valid;
    d3_tag_q <= d2_src_tag;
  end

  // Snoop the presented writebacks in D3, lowest bus first as in D2
  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      for (int k = 0; k < BANKS; k++) begin
        d3_snoop_bus[i][k] = wbp_valid[k] && wbp_tag[k*TAG_W +: TAG_W] == d3_tag_q[i*TAG_W +: TAG_W];
        for (int a = 0; a < k; a++) begin
          if (wbp_valid[a] && wbp_tag[a*TAG_W +: TAG_W] == d3_tag_q[i*TAG_W +: TAG_W]) begin
            d3_snoop_bus[i][k] = 1'b0;
          end
        end
      end
      d3_snoop_hit[i] = ~ready_q[i] & (|d3_snoop_bus[i]);
      d3_snoop_value[i] = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (d3_snoop_bus[i][k]) begin
          d3_snoop_value[i] = d3_snoop_value[i] | wbp_value[k*XLEN +: XLEN];
        end
      end
    end
  end

  // Pick bank data, snooped value or capture register
  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      if (served_q[i]) begin
        d3_value[i] = bank_data[d3_tag_q[i*TAG_W +: BANK_W]];
      end else if (d3_snoop_hit[i]) begin
        d3_value[i] = d3_snoop_value[i];
      end else begin
        d3_value[i] = capture_q[i];
      end
    end
  end

  // Load the output registers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      opnd_valid_q <= 1'b0;
    end else begin
      opnd_valid_q <= d3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      opnd_group_q <= '0;
      opnd_slot_valid_q <= '0;
      opnd_ready_q <= '0;
      opnd_tag_q <= '0;
    end else if (d3_valid_q) begin
      opnd_group_q <= d3_group_q;
      opnd_slot_valid_q <= d3_slot_valid_q;
      opnd_ready_q <= ready_q | d3_snoop_hit;
      opnd_tag_q <= d3_tag_q;
    end
  end

  // Gate the output values between groups
  yampa_rob_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (d3_valid_q),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < OPERANDS; i++) begin
      opnd_value_q[i*XLEN +: XLEN] <= d3_value[i];
    end
  end

  assign opnd_valid = opnd_valid_q;
  assign opnd_group = opnd_group_q;
  assign opnd_slot_valid = opnd_slot_valid_q;
  assign opnd_value = opnd_value_q;
  assign opnd_ready = opnd_ready_q;
  assign opnd_tag = opnd_tag_q;

endmodule
