// Fill bus register stage
module yampa_rob_fill
  import yampa_rob_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [FILL_W-1:0]   fill_in,
  output logic [FILL_W-1:0]   fill_out
);

  logic [FILL_W-1:FILL_DATA_W] control;
  logic [FILL_DATA_W-1:0]      data;

  // Tag and control follow every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= '0;
    end
    else begin
      control <= fill_in[FILL_W-1:FILL_DATA_W];
    end
  end

  // Data follows every cycle, with no reset
  always_ff @(posedge clk) begin
    data <= fill_in[FILL_DATA_W-1:0];
  end

  assign fill_out = {control, data};

endmodule
