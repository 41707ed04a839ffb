// Fill bus register stage
module yampa_rob_fill
  import yampa_rob_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [FILL_W-1:0]   fill_in,
  output logic [FILL_W-1:0]   fill_out
);

  logic [FILL_W-1:FILL_DATA_W] control;
  logic [FILL_DATA_W-1:0]      data;
  logic                        data_clk;

  // Tag and control follow every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= '0;
    end
    else begin
      control <= fill_in[FILL_W-1:FILL_DATA_W];
    end
  end

  // Data loads only under the fill valid bit
  yampa_rob_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fill_in[FILL_DATA_W]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= fill_in[FILL_DATA_W-1:0];
  end

  assign fill_out = {control, data};

endmodule
