// APB slave
module yampa_rob_apb
  import yampa_rob_pkg::*;
(
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_alive,
  output logic        csr_req,
  output logic [5:0]  csr_req_data,
  input  logic        csr_ack,
  input  logic [31:0] csr_ack_data,
  output logic        ctrl_req,
  output logic [1:0]  ctrl_req_data,
  input  logic        ctrl_ack
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CONFLICT = 12'h010;

  logic [1:0]  ctrl;
  logic [1:0]  settle;
  logic        settled;
  logic        alive_synced;
  logic        is_id;
  logic        is_ctrl;
  logic        is_core;
  logic        open_transfer;
  logic        pending;
  logic        csr_start;
  logic        csr_cancel;
  logic        csr_busy;
  logic        csr_done;
  logic [31:0] csr_rsp;
  // verilator lint_off UNUSEDSIGNAL
  logic        ctrl_busy;
  logic        ctrl_done;
  logic        ctrl_done_data;
  logic        unused_wdata;
  // verilator lint_on UNUSEDSIGNAL

  // Only the two CTRL and STATUS bits are kept
  assign unused_wdata = ^apb_pwdata[31:2];

  // Decode the address
  assign is_id = apb_paddr == ADDR_ID;
  assign is_ctrl = apb_paddr == ADDR_CTRL;
  assign is_core = apb_paddr == ADDR_STATUS || (apb_paddr[11:4] == ADDR_CONFLICT[11:4] && apb_paddr[1:0] == 2'b00);

  // Track the core reset
  yampa_rob_sync u_alive_sync (
    .clk (pclk),
    .rst (prst),
    .d   (core_alive),
    .q   (alive_synced)
  );

  // The synchronizers hold a sample taken after the APB reset from its second edge on.
  // Until then a core register access waits, and no request starts.
  always_ff @(posedge pclk) begin
    if (prst) begin
      settle <= '0;
    end
    else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // Core register access through the handshake, withdrawn when a core reset is seen
  assign open_transfer = apb_psel && !apb_pready;
  assign csr_start = open_transfer && is_core && settled && !pending && alive_synced && !csr_busy;
  assign csr_cancel = open_transfer && is_core && pending && !csr_done && !alive_synced;

  yampa_rob_handshake_src #(
    .REQ_W (6),
    .RSP_W (32)
  ) u_csr_handshake (
    .clk        (pclk),
    .rst        (prst),
    .start      (csr_start),
    .start_data ({apb_pwrite, apb_paddr[4:2], apb_pwdata[1:0]}),
    .cancel     (csr_cancel),
    .busy       (csr_busy),
    .done       (csr_done),
    .done_data  (csr_rsp),
    .req        (csr_req),
    .req_data   (csr_req_data),
    .ack        (csr_ack),
    .ack_data   (csr_ack_data)
  );

  // Transfer completion
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      pending <= 1'b0;
    end
    else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (open_transfer && !is_core) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !is_id && !is_ctrl;
        if (is_id && !apb_pwrite) begin
          apb_prdata <= BLOCK_ID;
        end
        if (is_ctrl && !apb_pwrite) begin
          apb_prdata <= {30'd0, ctrl};
        end
      end
      else if (open_transfer && pending && csr_done) begin
        apb_pready <= 1'b1;
        pending <= 1'b0;
        if (!apb_pwrite) begin
          apb_prdata <= csr_rsp;
        end
      end
      else if (open_transfer && is_core && settled && !alive_synced) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        pending <= 1'b0;
      end
      else if (csr_start) begin
        pending <= 1'b1;
      end
    end
  end

  // Configuration register
  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl <= 2'b11;
    end
    else if (apb_psel && apb_penable && apb_pready && apb_pwrite && is_ctrl) begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  // Send the configuration again after every transfer, and withdraw it while the
  // core is seen in reset
  yampa_rob_handshake_src #(
    .REQ_W (2),
    .RSP_W (1)
  ) u_ctrl_handshake (
    .clk        (pclk),
    .rst        (prst),
    .start      (settled),
    .start_data (ctrl),
    .cancel     (!alive_synced),
    .busy       (ctrl_busy),
    .done       (ctrl_done),
    .done_data  (ctrl_done_data),
    .req        (ctrl_req),
    .req_data   (ctrl_req_data),
    .ack        (ctrl_ack),
    .ack_data   (1'b0)
  );

endmodule
