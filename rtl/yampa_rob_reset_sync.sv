// Reset synchronizer
module yampa_rob_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Sample the pin through two plain registers
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Let the pin through directly in test mode
  assign rst = test_mode ? ~rst_n : ~second_stage;

endmodule
