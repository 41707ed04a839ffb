// Writeback registers and judgement
module yampa_rob_writeback
  import yampa_rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   wb_valid,
  input  logic [31:0]  wb_tag,
  input  logic [255:0] wb_value,
  input  logic [15:0]  wb_code,
  input  logic         wb_window,

  input  logic [255:0] st_slot_valid,
  input  logic [255:0] st_written,
  input  logic [63:0]  st_group_live,
  input  logic [255:0] st_open,

  output logic [3:0]   wbq_valid,
  output logic [31:0]  wbq_tag,
  output logic [255:0] wbq_value,

  output logic [3:0]   wbp_valid,
  output logic [31:0]  wbp_tag,
  output logic [255:0] wbp_value,
  output logic [15:0]  wbp_code,
  output logic [3:0]   wbp_discard,

  output logic         err_free,
  output logic         err_dup
);

  logic [31:0] judge_tag;
  logic [3:0] open;
  logic [3:0] in_flight;
  logic [3:0] repeated;
  logic [3:0] free_hit;
  logic [3:0] dup_hit;

  // Register the buses at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      wbp_valid <= '0;
    end
    else begin
      wbp_valid <= wb_valid;
    end
  end

  // Keep a copy of the tags for the judgement alone, away from the fan-out of
  // the entry compares
  always_ff @(posedge clk) begin
    wbp_tag <= wb_tag;
    judge_tag <= wb_tag;
    wbp_value <= wb_value;
    wbp_code <= wb_code;
  end

  // Judge each bus against the entry state
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      open[b] = st_open[judge_tag[8*b +: 8]];
      in_flight[b] = st_group_live[wbp_tag[8*b+2 +: 6]] && st_slot_valid[wbp_tag[8*b +: 8]];
      repeated[b] = st_written[wbp_tag[8*b +: 8]];
      for (int a = 0; a < b; a++) begin
        if (wbp_valid[a] && judge_tag[8*a +: 8] == judge_tag[8*b +: 8]) begin
          open[b] = 1'b0;
          repeated[b] = 1'b1;
        end
      end
      wbq_valid[b] = wbp_valid[b] && open[b];
      wbp_discard[b] = !wbq_valid[b];
      free_hit[b] = wbp_valid[b] && !in_flight[b];
      dup_hit[b] = wbp_valid[b] && in_flight[b] && repeated[b];
    end
  end

  assign wbq_tag = wbp_tag;
  assign wbq_value = wbp_value;

  // Register the error events
  always_ff @(posedge clk) begin
    if (rst) begin
      err_free <= 1'b0;
      err_dup <= 1'b0;
    end
    else begin
      err_free <= |free_hit && !wb_window;
      err_dup <= |dup_hit;
    end
  end

endmodule
