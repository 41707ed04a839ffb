// Four-phase handshake, requesting side
module yampa_rob_handshake_src #(
  parameter int REQ_W = 1,
  parameter int RSP_W = 1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic [REQ_W-1:0] start_data,
  input  logic             cancel,
  output logic             busy,
  output logic             done,
  output logic [RSP_W-1:0] done_data,

  output logic             req,
  output logic [REQ_W-1:0] req_data,
  input  logic             ack,
  input  logic [RSP_W-1:0] ack_data
);

  logic ack_synced;

  yampa_rob_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack),
    .q   (ack_synced)
  );

  // A new request waits until the last acknowledge has fallen
  assign busy = req || ack_synced;
  assign done = req && ack_synced;

  // The response is held on the other side while acknowledge is high
  assign done_data = ack_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
    end
    else if (done || cancel) begin
      req <= 1'b0;
    end
    else if (start && !busy) begin
      req <= 1'b1;
    end
  end

  // Load the request data only as the request rises, and hold it while the request is up
  always_ff @(posedge clk) begin
    if (start && !busy && !cancel) begin
      req_data <= start_data;
    end
  end

endmodule
