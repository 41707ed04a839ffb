// Bank write queue
module yampa_rob_write_queue
  import yampa_rob_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   wbp_valid,
  input  logic [31:0]  wbp_tag,
  input  logic [255:0] wbp_value,
  input  logic [15:0]  wbp_code,
  input  logic [3:0]   wbp_discard,

  output logic [7:0]   entry_live,
  output logic [47:0]  entry_groups,
  input  logic [7:0]   fwd_select,
  output logic [63:0]  fwd_value,

  output logic         drain_valid,
  output logic [5:0]   drain_group,
  output logic [63:0]  drain_value,
  output logic [3:0]   drain_code,
  output logic         drain_discard,
  output logic         cred_return,
  output logic         empty
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int HALF = DEPTH / 2;

  logic [2:0]  head;
  logic [2:0]  tail;
  logic [DEPTH-1:0] occupied;

  logic [5:0]  entry_group [DEPTH];
  logic [63:0] entry_value [DEPTH];
  logic [3:0]  entry_code [DEPTH];
  logic        entry_discard [DEPTH];

  logic [3:0]  push;
  logic [2:0]  push_slot [4];
  logic [2:0]  push_count;
  logic [DEPTH-1:0] load;
  logic [1:0]  load_bus [DEPTH];
  logic [1:0]  half_load;
  logic [1:0]  half_clk;

  // Place the pushes in bus order behind the tail
  always_comb begin
    logic [2:0] offset;
    offset = '0;
    for (int k = 0; k < 4; k++) begin
      push[k] = wbp_valid[k] && wbp_tag[8*k +: 2] == BANK[1:0];
      push_slot[k] = tail + offset;
      if (push[k]) begin
        offset = offset + 3'd1;
      end
    end
    push_count = offset;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = 1'b0;
      load_bus[i] = '0;
      for (int k = 0; k < 4; k++) begin
        if (push[k] && push_slot[k] == i[2:0]) begin
          load[i] = 1'b1;
          load_bus[i] = k[1:0];
        end
      end
    end
  end

  // Gate each half of the entry storage
  assign half_load[0] = |load[HALF-1:0];
  assign half_load[1] = |load[DEPTH-1:HALF];

  for (genvar h = 0; h < 2; h++) begin : g_half
    yampa_rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (half_load[h]),
      .scan_en   (scan_en),
      .gated_clk (half_clk[h])
    );

    for (genvar j = 0; j < HALF; j++) begin : g_entry
      localparam int I = h * HALF + j;

      logic [5:0]  stored_group;
      logic [63:0] stored_value;
      logic [3:0]  stored_code;
      logic        stored_discard;

      always_ff @(posedge half_clk[h]) begin
        if (load[I]) begin
          stored_group <= wbp_tag[8*load_bus[I]+2 +: 6];
          stored_value <= wbp_value[64*load_bus[I] +: 64];
          stored_code <= wbp_code[4*load_bus[I] +: 4];
          stored_discard <= wbp_discard[load_bus[I]];
        end
      end

      assign entry_group[I] = stored_group;
      assign entry_value[I] = stored_value;
      assign entry_code[I] = stored_code;
      assign entry_discard[I] = stored_discard;
    end
  end

  // Drain the oldest entry
  assign drain_valid = occupied[head];
  assign drain_group = entry_group[head];
  assign drain_value = entry_value[head];
  assign drain_code = entry_code[head];
  assign drain_discard = entry_discard[head];
  assign empty = ~|occupied;

  // Pointers, occupancy and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      occupied <= '0;
      cred_return <= 1'b0;
    end
    else begin
      tail <= tail + push_count;
      if (drain_valid) begin
        head <= head + 3'd1;
      end
      occupied <= (occupied & ~(DEPTH'(drain_valid) << head)) | load;
      cred_return <= drain_valid;
    end
  end

  // Show the taken entries, so the operand unit compares its tags with them
  // beside the bank arbitration
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_live[e] = occupied[e] & ~entry_discard[e];
      entry_groups[6*e +: 6] = entry_group[e];
    end
  end

  // Read the entry that the bank selects
  always_comb begin
    fwd_value = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (fwd_select[e]) begin
        fwd_value = fwd_value | entry_value[e];
      end
    end
  end

endmodule
