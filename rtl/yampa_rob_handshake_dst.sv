// Four-phase handshake, acknowledging side
module yampa_rob_handshake_dst #(
  parameter int REQ_W = 1,
  parameter int RSP_W = 1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             req,
  input  logic [REQ_W-1:0] req_data,
  output logic             strobe,
  output logic [REQ_W-1:0] strobe_data,
  input  logic [RSP_W-1:0] rsp_data,

  output logic             ack,
  output logic [RSP_W-1:0] ack_data,
  output logic             armed
);

  logic req_synced;

  // Read the request as high until the synchronizer holds a sample taken after the reset
  yampa_rob_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_synced)
  );

  // After a reset serve no request until the request has been seen low, so that a request
  // met by the reset is never served twice and ack_data never changes under it
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end
    else if (!req_synced) begin
      armed <= 1'b1;
    end
  end

  // Request data has been stable since before the request rose
  assign strobe = req_synced && !ack && armed;
  assign strobe_data = req_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end
    else if (strobe) begin
      ack <= 1'b1;
    end
    else if (!req_synced) begin
      ack <= 1'b0;
    end
  end

  // Hold the response without reset, so a reset never changes it under a sampling acknowledge
  always_ff @(posedge clk) begin
    if (strobe) begin
      ack_data <= rsp_data;
    end
  end

endmodule
