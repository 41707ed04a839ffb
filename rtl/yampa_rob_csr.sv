// Core-side registers
module yampa_rob_csr
  import yampa_rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        csr_req,
  input  logic [5:0]  csr_req_data,
  output logic        csr_ack,
  output logic [31:0] csr_ack_data,
  input  logic        ctrl_req,
  input  logic [1:0]  ctrl_req_data,
  output logic        ctrl_ack,
  output logic        core_alive,

  input  logic        err_free,
  input  logic        err_dup,
  input  logic [3:0]  conflict_event,

  output logic        cfg_cache_en
);

  localparam logic [2:0] INDEX_STATUS = 3'd2;

  logic        access;
  logic [5:0]  access_data;
  logic        access_write;
  logic [2:0]  access_index;
  logic [1:0]  access_wdata;
  logic [31:0] read_data;
  logic [1:0]  status;
  logic [31:0] conflict_count [BANKS];
  logic [3:0]  conflict_seen;
  logic        cfg_count_en;
  logic        ctrl_strobe;
  logic [1:0]  ctrl_strobe_data;
  logic        csr_armed;
  logic        ctrl_armed;

  // verilator lint_off UNUSEDSIGNAL
  logic        ctrl_ack_data;
  // verilator lint_on UNUSEDSIGNAL

  // Mark the core domain out of reset for the APB side. After a reset the flag stays low
  // until both handshakes have seen their requests low, so the APB side withdraws any
  // request that the reset met, however short the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_alive <= 1'b0;
    end
    else begin
      core_alive <= csr_armed && ctrl_armed;
    end
  end

  // Register accesses from the APB side
  yampa_rob_handshake_dst #(
    .REQ_W (6),
    .RSP_W (32)
  ) u_csr_handshake (
    .clk         (clk),
    .rst         (rst),
    .req         (csr_req),
    .req_data    (csr_req_data),
    .strobe      (access),
    .strobe_data (access_data),
    .rsp_data    (read_data),
    .ack         (csr_ack),
    .ack_data    (csr_ack_data),
    .armed       (csr_armed)
  );

  assign access_write = access_data[5];
  assign access_index = access_data[4:2];
  assign access_wdata = access_data[1:0];

  // Select the read data
  always_comb begin
    read_data = '0;
    if (access_index == INDEX_STATUS) begin
      read_data = {30'd0, status};
    end
    if (access_index[2]) begin
      read_data = conflict_count[access_index[1:0]];
    end
  end

  // Error status, an event wins over a clearing write
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end
    else begin
      if (access && access_write && access_index == INDEX_STATUS) begin
        status <= (status & ~access_wdata[1:0]) | {err_dup, err_free};
      end
      else begin
        status <= status | {err_dup, err_free};
      end
    end
  end

  // Conflict counters
  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_seen <= '0;
    end
    else begin
      conflict_seen <= conflict_event & {BANKS{cfg_count_en}};
    end
  end

  // Split each counter in two halves. The high half loads a sum registered
  // in the cycle before, which is never stale because the low half needs
  // 65536 counts to carry again. Any access returns the count and restarts
  // it from the same cycle's event, so reads at intervals lose no count.
  for (genvar b = 0; b < BANKS; b++) begin : g_counter
    logic        clear;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic [15:0] count_high_next;

    assign clear = access && access_index == {1'b1, 2'(b)};

    always_ff @(posedge clk) begin
      if (rst) begin
        count_low <= '0;
        count_high <= '0;
      end
      else if (clear) begin
        count_low <= {15'd0, conflict_seen[b]};
        count_high <= '0;
      end
      else if (conflict_seen[b]) begin
        count_low <= count_low + 16'd1;
        if (&count_low) begin
          count_high <= count_high_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      count_high_next <= count_high + 16'd1;
    end

    assign conflict_count[b] = {count_high, count_low};
  end

  // Configuration from the APB side, 0x3 until the first transfer lands
  yampa_rob_handshake_dst #(
    .REQ_W (2),
    .RSP_W (1)
  ) u_ctrl_handshake (
    .clk         (clk),
    .rst         (rst),
    .req         (ctrl_req),
    .req_data    (ctrl_req_data),
    .strobe      (ctrl_strobe),
    .strobe_data (ctrl_strobe_data),
    .rsp_data    (1'b0),
    .ack         (ctrl_ack),
    .ack_data    (ctrl_ack_data),
    .armed       (ctrl_armed)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_cache_en <= 1'b1;
      cfg_count_en <= 1'b1;
    end
    else if (ctrl_strobe) begin
      cfg_cache_en <= ctrl_strobe_data[0];
      cfg_count_en <= ctrl_strobe_data[1];
    end
  end

endmodule
