// Retirement and flush
module yampa_rob_retire
  import yampa_rob_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic [255:0]  st_slot_valid,
  input  logic [255:0]  st_done,
  input  logic [1023:0] st_code,
  input  logic [63:0]   st_group_live,
  input  logic [3:0]    queue_empty,

  output logic [3:0]    rtm_ren,
  output logic [5:0]    rtm_raddr,
  input  logic [255:0]  rtm_rdata,
  output logic          dstm_ren,
  input  logic [63:0]   dstm_rdata,

  output logic [3:0]    arf_wen,
  output logic [19:0]   arf_waddr,
  output logic [255:0]  arf_wdata,

  output logic [3:0]    ret_clr_valid,
  output logic [19:0]   ret_clr_reg,
  output logic [31:0]   ret_clr_tag,

  output logic [3:0]    retire_clr_valid,
  output logic [5:0]    retire_clr_group,
  output logic          retire_group_done,

  output logic [3:0]    ret_valid,
  output logic [31:0]   ret_tag,
  output logic [19:0]   ret_dst,
  output logic [3:0]    ret_dst_used,
  output logic [15:0]   ret_code,
  output logic          ret_flush,

  output logic          flush,
  output logic [5:0]    flush_group,
  output logic [5:0]    head_group,
  output logic          disp_block,
  output logic          wb_window
);

  localparam int WINDOW = FLUSH_WB_BOUND + 2;

  // Head pointer
  logic [5:0]  head;
  logic [5:0]  head_next_group;
  logic [1:0]  offset;
  logic        advanced;

  // Status of the head group and the one after it, one cycle old
  logic        current_live;
  logic [3:0]  current_valid;
  logic [3:0]  current_done;
  logic [15:0] current_code;
  logic        following_live;
  logic [3:0]  following_valid;
  logic [3:0]  following_done;
  logic [15:0] following_code;

  // R0 run
  logic        live;
  logic [3:0]  slot_valid;
  logic [3:0]  done;
  logic [15:0] code;
  logic        idle;
  logic [3:0]  take;
  logic [2:0]  take_count;
  logic        flusher;
  logic        complete;

  // R1 registers
  logic [3:0]  r1_take;
  logic [3:0]  r1_valid;
  logic [15:0] r1_code;
  logic [5:0]  r1_group;
  logic        r1_complete;
  logic        flush_late;
  logic [4:0]  window_count;
  logic        release_block;

  // Keep registered copies, so the head loop sees only a 2:1 choice
  assign head_next_group = head + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_live <= 1'b0;
      following_live <= 1'b0;
    end
    else begin
      current_live <= st_group_live[head];
      following_live <= st_group_live[head_next_group];
    end
  end

  always_ff @(posedge clk) begin
    current_valid <= st_slot_valid[4*head +: 4];
    current_done <= st_done[4*head +: 4];
    current_code <= st_code[16*head +: 16];
    following_valid <= st_slot_valid[4*head_next_group +: 4];
    following_done <= st_done[4*head_next_group +: 4];
    following_code <= st_code[16*head_next_group +: 16];
  end

  assign live = advanced ? following_live : current_live;
  assign slot_valid = advanced ? following_valid : current_valid;
  assign done = advanced ? following_done : current_done;
  assign code = advanced ? following_code : current_code;

  // Stay idle in the flush cycle and the one after, while the copies catch up
  assign idle = flush || flush_late;

  // Take the run of done entries from the offset
  always_comb begin
    logic stop;
    stop = !live || idle;
    take = '0;
    take_count = '0;
    flusher = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s[1:0] >= offset) begin
        if (!done[s]) begin
          stop = 1'b1;
        end
        if (!stop) begin
          take[s] = 1'b1;
          take_count = take_count + 3'd1;
          if (code[4*s +: 4] != '0) begin
            flusher = 1'b1;
            stop = 1'b1;
          end
        end
      end
    end
    complete = take[3] || flusher;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      offset <= '0;
      advanced <= 1'b0;
    end
    else begin
      advanced <= complete;
      if (complete) begin
        head <= head + 6'd1;
        offset <= '0;
      end
      else begin
        offset <= offset + take_count[1:0];
      end
    end
  end

  // Read the values and destination fields of the run
  assign rtm_ren = take & slot_valid;
  assign rtm_raddr = head;
  assign dstm_ren = |rtm_ren;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_take <= '0;
      r1_complete <= 1'b0;
      flush <= 1'b0;
      flush_late <= 1'b0;
    end
    else begin
      r1_take <= take;
      r1_complete <= complete;
      flush <= flusher;
      flush_late <= flush;
    end
  end

  always_ff @(posedge clk) begin
    r1_valid <= slot_valid;
    r1_code <= code;
    r1_group <= head;
  end

  // Write the ARF, clear the alias table and the entry state. The first edge of a
  // reset clears ret_valid, so it writes none of the run to the ARF, which has no
  // reset; the alias table and the entry state are reset at that edge anyway.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic retiring;
      logic used;
      retiring = r1_take[s] && r1_valid[s];
      used = dstm_rdata[16*s + 5];
      arf_wen[s] = retiring && used && r1_code[4*s +: 4] <= 4'd1 && !rst;
      arf_waddr[5*s +: 5] = dstm_rdata[16*s +: 5];
      ret_clr_valid[s] = retiring && used;
      ret_clr_reg[5*s +: 5] = dstm_rdata[16*s +: 5];
      ret_clr_tag[8*s +: 8] = {r1_group, s[1:0]};
    end
  end

  assign arf_wdata = rtm_rdata;
  assign retire_clr_valid = r1_take;
  assign retire_clr_group = r1_group;
  assign retire_group_done = r1_complete;

  // Report the retired slots
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= '0;
      ret_tag <= '0;
      ret_dst <= '0;
      ret_dst_used <= '0;
      ret_code <= '0;
      ret_flush <= 1'b0;
    end
    else begin
      ret_flush <= flush;
      for (int s = 0; s < SLOTS; s++) begin
        ret_valid[s] <= r1_take[s] && r1_valid[s];
        if (r1_take[s] && r1_valid[s]) begin
          ret_tag[8*s +: 8] <= {r1_group, s[1:0]};
          ret_dst[5*s +: 5] <= dstm_rdata[16*s +: 5];
          ret_dst_used[s] <= dstm_rdata[16*s + 5];
          ret_code[4*s +: 4] <= r1_code[4*s +: 4];
        end
      end
    end
  end

  // The flusher completed its group, so head already holds the group after it
  assign flush_group = head;
  assign head_group = head;

  // Count the writeback window, cycles F to F+FLUSH_WB_BOUND+1 of judgement
  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
    end
    else if (flush) begin
      window_count <= 5'(WINDOW);
    end
    else if (window_count != '0) begin
      window_count <= window_count - 5'd1;
    end
  end

  assign wb_window = window_count != '0;

  // Block dispatch past the window until the queues are empty, then let go once
  assign release_block = window_count <= 5'd2 && &queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_block <= 1'b0;
    end
    else begin
      disp_block <= flush || (disp_block && !release_block);
    end
  end

endmodule
