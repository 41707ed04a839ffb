// Four-state reset testbench
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int GROUPS_SENT = 6;

  // Clocks, with pclk's edges kept clear of clk's
  logic clk = 0;
  logic pclk = 0;
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #0.3;
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // Inputs, defined from the start
  logic         rst_n = 0;
  logic         presetn = 0;
  logic         disp_valid = 0;
  logic [3:0]   disp_slot_valid = '0;
  logic [19:0]  disp_src0 = '0;
  logic [19:0]  disp_src1 = '0;
  logic [3:0]   disp_src0_used = '0;
  logic [3:0]   disp_src1_used = '0;
  logic [19:0]  disp_dst = '0;
  logic [3:0]   disp_dst_used = '0;
  logic [3:0]   wb_valid = '0;
  logic [31:0]  wb_tag = '0;
  logic [255:0] wb_value = '0;
  logic [15:0]  wb_code = '0;
  logic [287:0] fill_in = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [15:0]  scan_in = '0;

  // Outputs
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
  wire  [15:0]  scan_out;

  yampa_rob dut (
    .clk(clk), .rst_n(rst_n),
    .disp_valid(disp_valid), .disp_slot_valid(disp_slot_valid),
    .disp_src0(disp_src0), .disp_src1(disp_src1),
    .disp_src0_used(disp_src0_used), .disp_src1_used(disp_src1_used),
    .disp_dst(disp_dst), .disp_dst_used(disp_dst_used), .disp_ready(disp_ready),
    .opnd_valid(opnd_valid), .opnd_group(opnd_group), .opnd_slot_valid(opnd_slot_valid),
    .opnd_value(opnd_value), .opnd_ready(opnd_ready), .opnd_tag(opnd_tag),
    .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_dst(ret_dst), .ret_dst_used(ret_dst_used),
    .ret_code(ret_code), .ret_flush(ret_flush),
    .wb_valid(wb_valid), .wb_tag(wb_tag), .wb_value(wb_value), .wb_code(wb_code),
    .cred_return(cred_return),
    .fill_in(fill_in), .fill_out(fill_out),
    .pclk(pclk), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // Tally of samples and unknown values by output
  int samples [string];
  int unknowns [string];
  realtime last_unknown [string];

  function automatic void check(string name, logic [63:0] value);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknowns[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknowns[name] == 0) begin
        $display("xcheck: %s unknown at %0.3f ns (%h)", name, $realtime, value);
      end
      last_unknown[name] = $realtime;
      unknowns[name]++;
    end
  endfunction

  // Start checking once each reset has acted, three edges of its clock
  bit core_checking = 0;
  bit apb_checking = 0;
  initial begin
    repeat (3) @(posedge clk);
    core_checking = 1;
  end
  initial begin
    repeat (3) @(posedge pclk);
    apb_checking = 1;
  end

  // Check the core outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (core_checking) begin
      check("disp_ready", disp_ready);
      check("opnd_valid", opnd_valid);
      check("ret_valid", ret_valid);
      check("ret_flush", ret_flush);
      check("cred_return", cred_return);
      check("fill_out[287:256]", fill_out[287:256]);
      // Leave scan_out unchecked: in function it shows the chain's last
      // register, which may be a data register that reset leaves alone

      // Operand fields only with opnd_valid, and a tag only where not ready
      if (opnd_valid === 1'b1) begin
        check("opnd_group", opnd_group);
        check("opnd_slot_valid", opnd_slot_valid);
        check("opnd_ready", opnd_ready);
        for (int operand = 0; operand < 8; operand++) begin
          if (opnd_ready[operand] === 1'b0) check("opnd_tag", opnd_tag[8*operand +: 8]);
        end
      end

      // Retirement fields only in lanes with ret_valid
      for (int lane = 0; lane < 4; lane++) begin
        if (ret_valid[lane] === 1'b1) begin
          check("ret_tag", ret_tag[8*lane +: 8]);
          check("ret_dst", ret_dst[5*lane +: 5]);
          check("ret_dst_used", ret_dst_used[lane]);
          check("ret_code", ret_code[4*lane +: 4]);
        end
      end
    end
  end

  // Check the APB outputs in the middle of each pclk cycle
  always @(negedge pclk) begin
    if (apb_checking) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  // Release the resets
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    $display("xcheck: rst_n released at %0.3f ns", $realtime);
  end
  initial begin
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1;
    $display("xcheck: presetn released at %0.3f ns", $realtime);
  end

  // Dispatch a few groups of four operations, driven at the falling edge
  int groups_taken = 0;
  initial begin
    wait (rst_n);
    while (groups_taken < GROUPS_SENT) begin
      @(negedge clk);
      disp_valid = 1;
      disp_slot_valid = 4'b1111;
      for (int slot = 0; slot < 4; slot++) begin
        disp_src0[5*slot +: 5] = 5'(groups_taken + slot);
        disp_src1[5*slot +: 5] = 5'(groups_taken + slot + 7);
        disp_dst[5*slot +: 5] = 5'(groups_taken * 4 + slot);
      end
      disp_src0_used = 4'b1111;
      disp_src1_used = 4'b0101;
      disp_dst_used = 4'b1111;
      if (disp_ready === 1'b1) groups_taken++;
    end
    @(negedge clk);
    disp_valid = 0;
    disp_slot_valid = '0;
    $display("xcheck: %0d groups dispatched by %0.3f ns", groups_taken, $realtime);
  end

  // Write back each operation in the cycle after its operands leave
  always @(negedge clk) begin
    wb_valid <= '0;
    if (opnd_valid === 1'b1) begin
      for (int slot = 0; slot < 4; slot++) begin
        wb_valid[slot] <= opnd_slot_valid[slot];
        wb_tag[8*slot +: 8] <= {opnd_group, 2'(slot)};
        wb_value[64*slot +: 64] <= {2{26'h0, opnd_group, 2'(slot)}};
        wb_code[4*slot +: 4] <= 4'd0;
      end
    end
  end

  // APB transfers, driven at the falling edge of pclk
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1 || waited > 32) break;
      waited++;
    end
    $display("xcheck: APB %s 0x%03h ended after %0d waits", write ? "write" : "read", address, waited);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    wait (presetn);
    apb_access(0, 12'h000, '0);
    apb_access(1, 12'h004, 32'h3);
    apb_access(0, 12'h008, '0);
    apb_access(0, 12'h010, '0);
    apb_access(0, 12'h0ff, '0);
  end

  // Report each output after the run
  initial begin
    int failed;
    repeat (RUN_CYCLES) @(posedge clk);
    failed = 0;
    foreach (samples[name]) begin
      if (unknowns[name]) begin
        $display("xcheck %s: %0d samples, %0d unknown, the last at %0.3f ns, FAIL", name, samples[name],
                 unknowns[name], last_unknown[name]);
        failed++;
      end
      else begin
        $display("xcheck %s: %0d samples, %0d unknown, pass", name, samples[name], unknowns[name]);
      end
    end
    $display("xcheck done: %0d outputs checked, %0d with unknown values", samples.size(), failed);
    if (failed) $error("%0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
