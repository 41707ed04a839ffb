// Dispatch register and skid buffer
module yampa_rob_dispatch
  import yampa_rob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
  input  logic                   disp_block,

  input  logic                   disp_valid,
  input  logic [SLOTS-1:0]       disp_slot_valid,
  input  logic [SLOTS*REG_W-1:0] disp_src0,
  input  logic [SLOTS*REG_W-1:0] disp_src1,
  input  logic [SLOTS-1:0]       disp_src0_used,
  input  logic [SLOTS-1:0]       disp_src1_used,
  input  logic [SLOTS*REG_W-1:0] disp_dst,
  input  logic [SLOTS-1:0]       disp_dst_used,
  output logic                   disp_ready,

  output logic                   d0_valid,
  output logic [SLOTS-1:0]       d0_slot_valid,
  output logic [SLOTS*REG_W-1:0] d0_src0,
  output logic [SLOTS*REG_W-1:0] d0_src1,
  output logic [SLOTS-1:0]       d0_src0_used,
  output logic [SLOTS-1:0]       d0_src1_used,
  output logic [SLOTS*REG_W-1:0] d0_dst,
  output logic [SLOTS-1:0]       d0_dst_used,
  input  logic                   d0_hold
);

  localparam int FIELDS_W = SLOTS * (4 + 3 * REG_W);

  logic                take;
  logic [FIELDS_W-1:0] port_fields;
  logic [FIELDS_W-1:0] d0_fields_q;
  logic [FIELDS_W-1:0] skid_fields_q;
  logic                d0_valid_q;
  logic                skid_valid_q;
  logic                d0_valid_d;
  logic                skid_valid_d;
  logic                ready_q;

  // Pack the port fields
  assign port_fields = {disp_dst_used, disp_dst, disp_src1_used, disp_src0_used, disp_src1, disp_src0, disp_slot_valid};

  assign take = disp_valid & ready_q;

  // Next occupancy
  always_comb begin
    d0_valid_d = skid_valid_q | take | (d0_valid_q & d0_hold);
    skid_valid_d = d0_valid_q & d0_hold & (skid_valid_q | take);
    if (rst || flush) begin
      d0_valid_d = 1'b0;
      skid_valid_d = 1'b0;
    end
  end

  // Occupancy and ready flags
  always_ff @(posedge clk) begin
    d0_valid_q <= d0_valid_d;
    skid_valid_q <= skid_valid_d;
    ready_q <= ~rst & ~flush & ~disp_block & ~skid_valid_d;
  end

  // D0 fields, from the skid buffer first
  always_ff @(posedge clk) begin
    if (!d0_hold) begin
      d0_fields_q <= skid_valid_q ? skid_fields_q : port_fields;
    end
  end

  // Skid fields follow the port while the buffer is empty
  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_fields_q <= port_fields;
    end
  end

  assign disp_ready = ready_q;
  assign d0_valid = d0_valid_q;

  // Unpack the D0 fields
  assign d0_slot_valid = d0_fields_q[0 +: SLOTS];
  assign d0_src0 = d0_fields_q[SLOTS +: SLOTS*REG_W];
  assign d0_src1 = d0_fields_q[SLOTS*(1+REG_W) +: SLOTS*REG_W];
  assign d0_src0_used = d0_fields_q[SLOTS*(1+2*REG_W) +: SLOTS];
  assign d0_src1_used = d0_fields_q[SLOTS*(2+2*REG_W) +: SLOTS];
  assign d0_dst = d0_fields_q[SLOTS*(3+2*REG_W) +: SLOTS*REG_W];
  assign d0_dst_used = d0_fields_q[SLOTS*(3+3*REG_W) +: SLOTS];

endmodule
