// Entry status bits
module yampa_rob_status
  import yampa_rob_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          flush,

  input  logic          alloc_valid,
  input  logic [5:0]    alloc_group,
  input  logic [3:0]    alloc_slot_valid,

  input  logic [3:0]    wbp_valid,
  input  logic [31:0]   wbp_tag,

  input  logic [3:0]    drain_valid,
  input  logic [23:0]   drain_group,
  input  logic [15:0]   drain_code,
  input  logic [3:0]    drain_discard,

  input  logic [3:0]    retire_clr_valid,
  input  logic [5:0]    retire_clr_group,
  input  logic          retire_group_done,

  output logic [255:0]  st_slot_valid,
  output logic [255:0]  st_done,
  output logic [255:0]  st_written,
  output logic [1023:0] st_code,
  output logic [63:0]   st_group_live,
  output logic [255:0]  st_open
);

  // Entry bits
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int GROUP = e / SLOTS;
    localparam int SLOT = e % SLOTS;

    logic allocate;
    logic written_set;
    logic drain_set;
    logic retired;
    logic group_done;

    assign allocate = alloc_valid && alloc_group == GROUP[5:0];
    assign drain_set = drain_valid[SLOT] && !drain_discard[SLOT] && drain_group[6*SLOT +: 6] == GROUP[5:0];
    assign retired = retire_clr_valid[SLOT] && retire_clr_group == GROUP[5:0];
    assign group_done = retire_group_done && retire_clr_group == GROUP[5:0];

    // Set written from every presented writeback, so that the judgement
    // stays off the 256 entries. A discarded writeback hits an entry that is
    // already written or not in flight, whose bit is reset at allocation.
    always_comb begin
      written_set = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (wbp_valid[b] && wbp_tag[8*b +: 8] == e[7:0]) begin
          written_set = 1'b1;
        end
      end
    end

    // Invalid slots start done with code 0, so retirement passes them
    always_ff @(posedge clk) begin
      if (rst) begin
        st_slot_valid[e] <= 1'b0;
        st_done[e] <= 1'b0;
        st_written[e] <= 1'b0;
        st_code[4*e +: 4] <= '0;
      end
      else if (allocate) begin
        st_slot_valid[e] <= alloc_slot_valid[SLOT];
        st_done[e] <= !alloc_slot_valid[SLOT];
        st_written[e] <= !alloc_slot_valid[SLOT];
        st_code[4*e +: 4] <= '0;
      end
      else begin
        if (retired) begin
          st_slot_valid[e] <= 1'b0;
        end
        if (written_set) begin
          st_written[e] <= 1'b1;
        end
        if (drain_set) begin
          st_done[e] <= 1'b1;
          st_code[4*e +: 4] <= drain_code[4*SLOT +: 4];
        end
      end
    end

    // Keep live, valid and not written in one bit, so that a writeback is
    // judged through one selection instead of three
    always_ff @(posedge clk) begin
      if (rst) begin
        st_open[e] <= 1'b0;
      end
      else if (allocate) begin
        st_open[e] <= alloc_slot_valid[SLOT];
      end
      else if (flush || retired || group_done || written_set) begin
        st_open[e] <= 1'b0;
      end
    end
  end

  // Group live bits
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        st_group_live[g] <= 1'b0;
      end
      else if (alloc_valid && alloc_group == g[5:0]) begin
        st_group_live[g] <= 1'b1;
      end
      else if (retire_group_done && retire_clr_group == g[5:0]) begin
        st_group_live[g] <= 1'b0;
      end
    end
  end

endmodule
