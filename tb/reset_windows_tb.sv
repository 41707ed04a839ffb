// APB accesses around each reset, against the interface page's Resets section
//
// Each trial starts from an idle block, sets up one register access at a
// chosen pclk edge and moves one reset pin at a chosen time around it. Edges
// are counted from the change of the pin: F0 is the last pclk edge before
// rst_n falls, so the k-th edge after the fall is F0+k, and R0 the last edge
// before rst_n rises. For presetn, E0 is the last edge before it rises.
//
// Rules checked, for an access set up at edge S (no access ran in the three
// cycles before, so none starts late):
//   rst_n  S <= F0, ended by F0             no pslverr
//          F0 < S <= R0 (rst_n low)          pslverr
//          F0+4 <= S <= R0+2                 pslverr in the first access cycle
//          S >= max(R0+4, F0+7)              no pslverr
//          any other S                       either
//          an APB register                   no pslverr, first access cycle
//   presetn S = E0+1 or E0+2, APB register   ends at E0+4, no pslverr
//          S >= E0+3, APB register           first access cycle, no pslverr
//          S <= E0+4, core register          no pslverr, and ends as many
//                                            edges after E0+5 as an access
//                                            set up at E0+5 or later ends
//                                            after its setup edge
// +period_ns sets the clk period (default 1.111). Exits with $error on any
// break of a rule, and fails when a class of trial never ran.
`timescale 1ns/1ps

module reset_windows_tb;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  real clk_period_ns = 1.111;
  logic clk = 0;
  logic pclk = 0;
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin end
    forever #(clk_period_ns / 2) clk = ~clk;
  end
  initial begin
    #0.37;
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  logic         rst_n = 0;
  logic         presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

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
    .disp_valid(1'b0), .disp_slot_valid(4'b0),
    .disp_src0(20'b0), .disp_src1(20'b0),
    .disp_src0_used(4'b0), .disp_src1_used(4'b0),
    .disp_dst(20'b0), .disp_dst_used(4'b0), .disp_ready(disp_ready),
    .opnd_valid(opnd_valid), .opnd_group(opnd_group), .opnd_slot_valid(opnd_slot_valid),
    .opnd_value(opnd_value), .opnd_ready(opnd_ready), .opnd_tag(opnd_tag),
    .ret_valid(ret_valid), .ret_tag(ret_tag), .ret_dst(ret_dst), .ret_dst_used(ret_dst_used),
    .ret_code(ret_code), .ret_flush(ret_flush),
    .wb_valid(4'b0), .wb_tag(32'b0), .wb_value(256'b0), .wb_code(16'b0),
    .cred_return(cred_return),
    .fill_in(288'b0), .fill_out(fill_out),
    .pclk(pclk), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(16'b0), .scan_out(scan_out)
  );

  // Rising pclk edges, counted from time 0
  int edge_count = 0;
  always @(posedge pclk) edge_count++;

  int failures = 0;
  int trials = 0;
  int seed = 1;
  int class_runs [string];

  function automatic void note(string name);
    if (!class_runs.exists(name)) class_runs[name] = 0;
    class_runs[name]++;
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("reset_windows FAIL: %s", text);
  endfunction

  // Outcome of the last access, with the edge at which it was set up: the
  // wait for an edge may wake before or after the edge count moves, so the
  // setup edge is read at the falling edge before it
  int access_setup = 0;
  int access_end = 0;
  bit access_error = 0;
  logic [31:0] access_data = '0;

  // One access, set up at edge number setup_edge
  task automatic access(input logic [11:0] address, input int setup_edge);
    while (edge_count < setup_edge - 1) @(posedge pclk);
    @(negedge pclk);
    access_setup = edge_count + 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1;
    // read apb_pready in the middle of each access cycle; the transfer ends
    // at the next rising edge
    forever begin
      if (apb_pready === 1'b1 || edge_count > setup_edge + 40) break;
      @(negedge pclk);
    end
    access_error = apb_pslverr;
    access_data = apb_prdata;
    @(posedge pclk);
    #0.01;
    access_end = edge_count;
    #0.1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Delay that lands strictly inside a pclk period
  function automatic real inside_period();
    return 0.3 + (($random(seed) & 32'h7fffffff) % 940) / 100.0;
  endfunction

  // One rst_n trial: rst_n falls inside the period after edge fall_edge,
  // stays low low_cycles clk cycles plus a fraction, and the access is set
  // up at edge setup_edge
  task automatic core_trial(int fall_edge, int setup_edge, int low_cycles, logic [11:0] address);
    int f0;
    int r0;
    int end_edge;
    bit error;
    logic [31:0] data;
    string where;
    fork
      access(address, setup_edge);
      begin
        while (edge_count < fall_edge) @(posedge pclk);
        #(inside_period());
        rst_n = 0;
        f0 = edge_count;
        #(low_cycles * clk_period_ns + (($random(seed) & 32'h7fffffff) % 100) / 100.0 * clk_period_ns);
        rst_n = 1;
        r0 = edge_count;
      end
    join
    setup_edge = access_setup;
    end_edge = access_end;
    error = access_error;
    data = access_data;
    trials++;
    where = $sformatf("%s set up at F0%+0d (R0%+0d), rst_n low %0d clk cycles: pslverr %b, ended at S%+0d",
                      address == ADDR_ID ? "ID" : "STATUS", setup_edge - f0, setup_edge - r0, low_cycles,
                      error, end_edge - setup_edge);
    if (end_edge > setup_edge + 16) fail({where, ", no apb_pready within 16 cycles"});
    if (address == ADDR_ID) begin
      note("rst_n, APB register");
      if (error || end_edge != setup_edge + 1) fail({where, ", expected no pslverr in the first access cycle"});
      return;
    end
    if (setup_edge <= f0 && end_edge <= f0) begin
      note("rst_n, ended before the fall");
      if (error) fail({where, ", expected no pslverr"});
    end
    else if (setup_edge > f0 && setup_edge <= r0) begin
      note("rst_n, set up while low");
      if (!error) fail({where, ", expected pslverr"});
    end
    if (setup_edge >= f0 + 4 && setup_edge <= r0 + 2) begin
      note("rst_n, pslverr in the first access cycle");
      if (!error || end_edge != setup_edge + 1) fail({where, ", expected pslverr in the first access cycle"});
    end
    if (setup_edge >= r0 + 4 && setup_edge >= f0 + 7) begin
      note("rst_n, works again");
      if (error) fail({where, ", expected no pslverr"});
    end
    if (!error && data !== 32'h0) fail({where, $sformatf(", STATUS reads %h", data)});
  endtask

  // One presetn trial: presetn falls, stays low low_edges pclk cycles, rises
  // inside the period after edge E0, and the access is set up at E0+offset
  task automatic apb_trial(int offset, int low_edges, logic [11:0] address, output int after_start);
    int e0;
    int setup_edge;
    int end_edge;
    bit error;
    logic [31:0] data;
    string where;
    @(posedge pclk);
    #(inside_period());
    presetn = 0;
    repeat (low_edges) @(posedge pclk);
    #(inside_period());
    presetn = 1;
    e0 = edge_count;
    setup_edge = e0 + offset;
    access(address, setup_edge);
    setup_edge = access_setup;
    end_edge = access_end;
    error = access_error;
    data = access_data;
    trials++;
    offset = setup_edge - e0;
    after_start = end_edge - (setup_edge > e0 + 5 ? setup_edge : e0 + 5);
    where = $sformatf("%s set up at E0%+0d, presetn low %0d cycles: pslverr %b, ended at E0%+0d",
                      address == ADDR_ID ? "ID" : "STATUS", offset, low_edges, error, end_edge - e0);
    if (error) fail({where, ", expected no pslverr"});
    if (address == ADDR_ID) begin
      note(offset <= 2 ? "presetn, APB register held" : "presetn, APB register");
      if (end_edge != (offset <= 2 ? e0 + 4 : setup_edge + 1)) fail({where, ", expected the end at E0+4 or in the first access cycle"});
    end
    else begin
      note(offset <= 4 ? "presetn, core register held" : "presetn, core register");
    end
    if (!error && data !== (address == ADDR_ID ? 32'h59524F42 : 32'h0)) fail({where, $sformatf(", reads %h", data)});
    repeat (4) @(posedge pclk);
  endtask

  initial begin
    int low_choices [] = '{4, 5, 6, 8, 11, 15, 20, 27, 40, 70};
    if ($value$plusargs("seed=%d", seed)) begin end
    repeat (6) @(posedge pclk);
    presetn = 1;
    repeat (3) @(posedge pclk);
    rst_n = 1;
    repeat (40) @(posedge pclk);

    // rst_n around a STATUS read or an ID read
    foreach (low_choices[i]) begin
      for (int k = -8; k <= 12; k++) begin
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          automatic int base = edge_count + 12;
          core_trial(base, base + k, low_choices[i], repeat_count == 2 && k % 4 == 0 ? ADDR_ID : ADDR_STATUS);
          // idle long enough for the block to leave every reset window
          repeat (30) @(posedge pclk);
        end
      end
    end

    // presetn before an ID read or a STATUS read. Each held STATUS read is
    // paired with one set up at E0+5 right after it, at nearly the same
    // phase of the two clocks, which may move the end by one edge.
    for (int offset = 1; offset <= 9; offset++) begin
      for (int low_edges = 3; low_edges <= 6; low_edges++) begin
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
          automatic int after_start = 0;
          automatic int reference = 0;
          apb_trial(offset, low_edges, ADDR_ID, after_start);
          apb_trial(offset, low_edges, ADDR_STATUS, after_start);
          if (offset <= 4) begin
            apb_trial(5, low_edges, ADDR_STATUS, reference);
            if (after_start - reference > 1 || reference - after_start > 1)
              fail($sformatf("STATUS set up at E0%+0d ends %0d edges after E0+5, one set up at E0+5 %0d edges after it",
                             offset, after_start, reference));
          end
        end
      end
    end

    foreach (class_runs[name]) $display("reset_windows: %-42s %4d trials", name, class_runs[name]);
    begin
      string needed [] = '{"rst_n, APB register", "rst_n, ended before the fall", "rst_n, set up while low",
                           "rst_n, pslverr in the first access cycle", "rst_n, works again",
                           "presetn, APB register held", "presetn, APB register",
                           "presetn, core register held", "presetn, core register"};
      foreach (needed[i]) if (!class_runs.exists(needed[i])) fail($sformatf("no trial of class '%s'", needed[i]));
    end
    $display("reset_windows: %0d trials, %0d failures", trials, failures);
    if (failures) $error("reset_windows: %0d trials broke a rule", failures);
    $finish;
  end

endmodule
