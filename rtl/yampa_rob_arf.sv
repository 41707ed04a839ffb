// Architectural register file
module yampa_rob_arf
  import yampa_rob_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  input  logic [3:0]   arf_wen,
  input  logic [19:0]  arf_waddr,
  input  logic [255:0] arf_wdata,

  input  logic [39:0]  arf_raddr,
  output logic [511:0] arf_rdata
);

  localparam int GATES = 4;
  localparam int PER_GATE = REGS / GATES;

  logic [63:0] registers [REGS];
  logic [REGS-1:0] write;
  logic [1:0]  write_port [REGS];
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;

  // Decode the write ports, the youngest slot wins
  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      write[r] = 1'b0;
      write_port[r] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (arf_wen[s] && arf_waddr[5*s +: 5] == r[4:0]) begin
          write[r] = 1'b1;
          write_port[r] = s[1:0];
        end
      end
    end
  end

  // Gate each bank of eight registers
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    assign gate_enable[g] = |write[PER_GATE*g +: PER_GATE];

    yampa_rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[g])
    );

    for (genvar j = 0; j < PER_GATE; j++) begin : g_register
      localparam int R = PER_GATE * g + j;

      logic [63:0] value;

      always_ff @(posedge gated_clk[g]) begin
        if (write[R]) begin
          value <= arf_wdata[64*write_port[R] +: 64];
        end
      end

      assign registers[R] = value;
    end
  end

  // Read ports
  always_comb begin
    for (int i = 0; i < OPERANDS; i++) begin
      arf_rdata[64*i +: 64] = registers[arf_raddr[5*i +: 5]];
    end
  end

endmodule
