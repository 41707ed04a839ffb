// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int LEAD = 16;
  localparam int TAIL = 16;

  // Clocks, with pclk a quarter period behind clk
  logic clk = 0;
  logic pclk = 0;
  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(SHIFT_PERIOD_NS / 4);
    forever #(SHIFT_PERIOD_NS / 2) pclk = ~pclk;
  end

  // Ports
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          disp_ready;
  wire          opnd_valid;
  wire  [5:0]   opnd_group;
  wire  [3:0]   opnd_slot_valid;
  wire  [511:0] opnd_value;
  wire  [7:0]   opnd_ready;
  wire  [63:0]  opnd_tag;
  wire  [3:0]   ret_valid;
  wire  [31:0]  ret_tag;
  wire  [19:0]  ret_dst;
  wire  [3:0]   ret_dst_used;
  wire  [15:0]  ret_code;
  wire          ret_flush;
  wire  [3:0]   cred_return;
  wire  [287:0] fill_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  yampa_rob dut (
    .clk(clk), .rst_n(1'b1),
    .disp_valid(1'b0), .disp_slot_valid(4'b0), .disp_src0(20'b0), .disp_src1(20'b0),
    .disp_src0_used(4'b0), .disp_src1_used(4'b0), .disp_dst(20'b0), .disp_dst_used(4'b0),
    .disp_ready(disp_ready),
    .opnd_valid(opnd_valid), .opnd_group(opnd_group), .opnd_slot_valid(opnd_slot_valid),
    .opnd_value(opnd_value), .opnd_ready(opnd_ready), .opnd_tag(opnd_tag),
    .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_dst(ret_dst), .ret_dst_used(ret_dst_used),
    .ret_code(ret_code), .ret_flush(ret_flush),
    .wb_valid(4'b0), .wb_tag(32'b0), .wb_value(256'b0), .wb_code(16'b0),
    .cred_return(cred_return),
    .fill_in(288'b0), .fill_out(fill_out),
    .pclk(pclk), .presetn(1'b1),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'b0),
    .apb_pwdata(32'b0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // Pattern: alternating bits, a walking one in a run of zeros longer than
  // the longest chain, a run of ones, then alternating bits again. The one
  // sits at a different cycle in each chain, so crossed chains show.
  function automatic logic pattern(int chain, int cycle, int longest);
    int zeros_end = 2 * LEAD + longest + 2;
    if (cycle < LEAD) return logic'((cycle + chain) % 2);
    if (cycle < zeros_end) return logic'(cycle == LEAD + chain);
    if (cycle < zeros_end + TAIL) return 1'b1;
    return logic'((cycle + chain) % 2);
  endfunction

  function automatic int longest_chain(bit on_pclk);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_PCLK[chain] == on_pclk && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int transitions [CHAINS];

  // Shift every chain of one clock, sampling and driving at the falling edge
  task automatic shift_domain(bit on_pclk);
    int longest = longest_chain(on_pclk);
    int cycles = 2 * longest + 2 * LEAD + 2 + TAIL;
    logic previous [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_PCLK[chain] == on_pclk) scan_in[chain] = pattern(chain, 0, longest);
    end
    $display("shift %s: %0d cycles, longest chain %0d", on_pclk ? "pclk" : "clk", cycles, longest);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (on_pclk) @(negedge pclk);
      else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        logic expected;
        if (CHAIN_ON_PCLK[chain] != on_pclk) continue;
        observed = scan_out[chain];
        if (cycle > 1 && !$isunknown({observed, previous[chain]}) && observed != previous[chain]) begin
          transitions[chain]++;
        end
        previous[chain] = observed;
        if (cycle >= CHAIN_LENGTH[chain] && CHAIN_LENGTH[chain] > 0) begin
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain], longest) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(observed)) unknowns[chain]++;
          if (observed !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, observed, expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle, longest);
      end
    end
  endtask

  initial begin
    int passed;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Report each chain
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok;
      ok = checked[chain] > 0 && mismatches[chain] == 0 && transitions[chain] > 0;
      $display("chain %0d shift: clock %s, length %0d, %0d bits checked, %0d mismatches, %0d unknown, %0d transitions, %s",
               chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk", CHAIN_LENGTH[chain], checked[chain],
               mismatches[chain], unknowns[chain], transitions[chain], ok ? "pass" : "FAIL");
      if (ok) passed++;
    end
    $display("shift done: %0d of %0d chains pass", passed, CHAINS);
    if (passed != CHAINS) $error("scan shift failed on %0d chains", CHAINS - passed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(SHIFT_PERIOD_NS * (4 * longest_chain(1'b0) + 4 * longest_chain(1'b1) + 1000));
    $fatal(1, "scan shift timed out");
  end

endmodule
