// Yampa-ROB top
module yampa_rob
  import yampa_rob_pkg::*;
#(
  parameter int RESULT_CACHE_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         disp_valid,
  input  logic [3:0]   disp_slot_valid,
  input  logic [19:0]  disp_src0,
  input  logic [19:0]  disp_src1,
  input  logic [3:0]   disp_src0_used,
  input  logic [3:0]   disp_src1_used,
  input  logic [19:0]  disp_dst,
  input  logic [3:0]   disp_dst_used,
  output logic         disp_ready,

  output logic         opnd_valid,
  output logic [5:0]   opnd_group,
  output logic [3:0]   opnd_slot_valid,
  output logic [511:0] opnd_value,
  output logic [7:0]   opnd_ready,
  output logic [63:0]  opnd_tag,

  output logic [3:0]   ret_valid,
  output logic [31:0]  ret_tag,
  output logic [19:0]  ret_dst,
  output logic [3:0]   ret_dst_used,
  output logic [15:0]  ret_code,
  output logic         ret_flush,

  input  logic [3:0]   wb_valid,
  input  logic [31:0]  wb_tag,
  input  logic [255:0] wb_value,
  input  logic [15:0]  wb_code,
  output logic [3:0]   cred_return,

  input  logic [287:0] fill_in,
  output logic [287:0] fill_out,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic rst;
  logic prst;

  // Retirement and flush
  logic        flush;
  logic [5:0]  flush_group;
  logic [5:0]  head_group;
  logic        disp_block;
  logic        wb_window;
  logic [3:0]  ret_clr_valid;
  logic [19:0] ret_clr_reg;
  logic [31:0] ret_clr_tag;
  logic [3:0]  retire_clr_valid;
  logic [5:0]  retire_clr_group;
  logic        retire_group_done;

  // Allocation
  logic        alloc_valid;
  logic [5:0]  alloc_group;
  logic [3:0]  alloc_slot_valid;

  // Entry status
  logic [255:0]  st_slot_valid;
  logic [255:0]  st_done;
  logic [255:0]  st_written;
  logic [1023:0] st_code;
  logic [63:0]   st_group_live;
  logic [255:0]  st_open;

  // Writebacks after judgement
  logic [3:0]   wbq_valid;
  logic [31:0]  wbq_tag;
  logic [255:0] wbq_value;
  logic [3:0]   wbp_valid;
  logic [31:0]  wbp_tag;
  logic [255:0] wbp_value;
  logic [15:0]  wbp_code;
  logic [3:0]   wbp_discard;
  logic         err_free;
  logic         err_dup;

  // Write queue drains
  logic [3:0]   drain_valid;
  logic [23:0]  drain_group;
  logic [255:0] drain_value;
  logic [15:0]  drain_code;
  logic [3:0]   drain_discard;
  logic [3:0]   queue_empty;

  // Queue lookups, one a bank
  logic [31:0]  wq_live;
  logic [191:0] wq_group;
  logic [31:0]  fwd_select;
  logic [255:0] fwd_value;

  // Architectural file ports
  logic [39:0]  arf_raddr;
  logic [511:0] arf_rdata;
  logic [3:0]   arf_wen;
  logic [19:0]  arf_waddr;
  logic [255:0] arf_wdata;

  // Macro ports
  logic [3:0]   opm_ren;
  logic [23:0]  opm_raddr;
  logic [255:0] opm_rdata;
  logic [3:0]   rtm_ren;
  logic [5:0]   rtm_raddr;
  logic [255:0] rtm_rdata;
  logic         dstm_ren;
  logic [63:0]  dstm_rdata;
  logic         dstm_wen;
  logic [5:0]   dstm_waddr;
  logic [63:0]  dstm_wdata;

  // Configuration and events
  logic        cfg_cache_en;
  logic [3:0]  conflict_event;

  // Clock domain crossing
  logic        core_alive;
  logic        csr_req;
  logic [5:0]  csr_req_data;
  logic        csr_ack;
  logic [31:0] csr_ack_data;
  logic        ctrl_req;
  logic [1:0]  ctrl_req_data;
  logic        ctrl_ack;

  // Front pipeline
  logic        d0_valid;
  logic [3:0]  d0_slot_valid;
  logic [19:0] d0_src0;
  logic [19:0] d0_src1;
  logic [3:0]  d0_src0_used;
  logic [3:0]  d0_src1_used;
  logic [19:0] d0_dst;
  logic [3:0]  d0_dst_used;
  logic        d0_hold;
  logic        d2_valid;
  logic [5:0]  d2_group;
  logic [3:0]  d2_slot_valid;
  logic [7:0]  d2_src_used;
  logic [7:0]  d2_src_rob;
  logic [63:0] d2_src_tag;
  logic [39:0] d2_src_reg;
  logic [7:0]  d2_src_written;
  logic        d2_hold;
  logic [63:0]  rc_lookup_tag;
  logic [7:0]   rc_lookup_valid;
  logic [7:0]   rc_hit;
  logic [511:0] rc_value;

  // Reset synchronizers
  yampa_rob_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  yampa_rob_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // Dispatch
  yampa_rob_dispatch u_dispatch (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .disp_block      (disp_block),
    .disp_valid      (disp_valid),
    .disp_slot_valid (disp_slot_valid),
    .disp_src0       (disp_src0),
    .disp_src1       (disp_src1),
    .disp_src0_used  (disp_src0_used),
    .disp_src1_used  (disp_src1_used),
    .disp_dst        (disp_dst),
    .disp_dst_used   (disp_dst_used),
    .disp_ready      (disp_ready),
    .d0_valid        (d0_valid),
    .d0_slot_valid   (d0_slot_valid),
    .d0_src0         (d0_src0),
    .d0_src1         (d0_src1),
    .d0_src0_used    (d0_src0_used),
    .d0_src1_used    (d0_src1_used),
    .d0_dst          (d0_dst),
    .d0_dst_used     (d0_dst_used),
    .d0_hold         (d0_hold)
  );

  // Rename
  yampa_rob_rename u_rename (
    .clk              (clk),
    .rst              (rst),
    .flush            (flush),
    .flush_group      (flush_group),
    .head_group       (head_group),
    .d0_valid         (d0_valid),
    .d0_slot_valid    (d0_slot_valid),
    .d0_src0          (d0_src0),
    .d0_src1          (d0_src1),
    .d0_src0_used     (d0_src0_used),
    .d0_src1_used     (d0_src1_used),
    .d0_dst           (d0_dst),
    .d0_dst_used      (d0_dst_used),
    .d0_hold          (d0_hold),
    .alloc_valid      (alloc_valid),
    .alloc_group      (alloc_group),
    .alloc_slot_valid (alloc_slot_valid),
    .dstm_wen         (dstm_wen),
    .dstm_waddr       (dstm_waddr),
    .dstm_wdata       (dstm_wdata),
    .ret_clr_valid    (ret_clr_valid),
    .ret_clr_reg      (ret_clr_reg),
    .ret_clr_tag      (ret_clr_tag),
    .wbp_valid        (wbp_valid),
    .wbp_tag          (wbp_tag),
    .d2_valid         (d2_valid),
    .d2_group         (d2_group),
    .d2_slot_valid    (d2_slot_valid),
    .d2_src_used      (d2_src_used),
    .d2_src_rob       (d2_src_rob),
    .d2_src_tag       (d2_src_tag),
    .d2_src_reg       (d2_src_reg),
    .d2_src_written   (d2_src_written),
    .d2_hold          (d2_hold)
  );

  // Operands
  yampa_rob_operand u_operand (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .scan_en         (scan_en),
    .d2_valid        (d2_valid),
    .d2_group        (d2_group),
    .d2_slot_valid   (d2_slot_valid),
    .d2_src_used     (d2_src_used),
    .d2_src_rob      (d2_src_rob),
    .d2_src_tag      (d2_src_tag),
    .d2_src_reg      (d2_src_reg),
    .d2_src_written  (d2_src_written),
    .d2_hold         (d2_hold),
    .rc_lookup_tag   (rc_lookup_tag),
    .rc_lookup_valid (rc_lookup_valid),
    .rc_hit          (rc_hit),
    .rc_value        (rc_value),
    .wq_live         (wq_live),
    .wq_group        (wq_group),
    .fwd_select      (fwd_select),
    .fwd_value       (fwd_value),
    .arf_raddr       (arf_raddr),
    .arf_rdata       (arf_rdata),
    .opm_ren         (opm_ren),
    .opm_raddr       (opm_raddr),
    .opm_rdata       (opm_rdata),
    .wbp_valid       (wbp_valid),
    .wbp_tag         (wbp_tag),
    .wbp_value       (wbp_value),
    .conflict_event  (conflict_event),
    .opnd_valid      (opnd_valid),
    .opnd_group      (opnd_group),
    .opnd_slot_valid (opnd_slot_valid),
    .opnd_value      (opnd_value),
    .opnd_ready      (opnd_ready),
    .opnd_tag        (opnd_tag)
  );

  // Result cache
  yampa_rob_result_cache #(
    .RESULT_CACHE_ENTRIES (RESULT_CACHE_ENTRIES)
  ) u_result_cache (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .flush           (flush),
    .cfg_cache_en    (cfg_cache_en),
    .alloc_valid     (alloc_valid),
    .alloc_group     (alloc_group),
    .wbp_valid       (wbp_valid),
    .wbq_valid       (wbq_valid),
    .wbq_tag         (wbq_tag),
    .wbq_value       (wbq_value),
    .rc_lookup_tag   (rc_lookup_tag),
    .rc_lookup_valid (rc_lookup_valid),
    .rc_hit          (rc_hit),
    .rc_value        (rc_value)
  );

  // Destination macro
  yampa_rob_regfile u_destination (
    .clk   (clk),
    .ren   (dstm_ren),
    .raddr (rtm_raddr),
    .rdata (dstm_rdata),
    .wen   (dstm_wen),
    .waddr (dstm_waddr),
    .wdata (dstm_wdata)
  );

  // Entry status
  yampa_rob_status u_status (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .alloc_valid       (alloc_valid),
    .alloc_group       (alloc_group),
    .alloc_slot_valid  (alloc_slot_valid),
    .wbp_valid         (wbp_valid),
    .wbp_tag           (wbp_tag),
    .drain_valid       (drain_valid),
    .drain_group       (drain_group),
    .drain_code        (drain_code),
    .drain_discard     (drain_discard),
    .retire_clr_valid  (retire_clr_valid),
    .retire_clr_group  (retire_clr_group),
    .retire_group_done (retire_group_done),
    .st_slot_valid     (st_slot_valid),
    .st_done           (st_done),
    .st_written        (st_written),
    .st_code           (st_code),
    .st_group_live     (st_group_live),
    .st_open           (st_open)
  );

  // Writeback judgement
  yampa_rob_writeback u_writeback (
    .clk           (clk),
    .rst           (rst),
    .wb_valid      (wb_valid),
    .wb_tag        (wb_tag),
    .wb_value      (wb_value),
    .wb_code       (wb_code),
    .wb_window     (wb_window),
    .st_slot_valid (st_slot_valid),
    .st_written    (st_written),
    .st_group_live (st_group_live),
    .st_open       (st_open),
    .wbq_valid     (wbq_valid),
    .wbq_tag       (wbq_tag),
    .wbq_value     (wbq_value),
    .wbp_valid     (wbp_valid),
    .wbp_tag       (wbp_tag),
    .wbp_value     (wbp_value),
    .wbp_code      (wbp_code),
    .wbp_discard   (wbp_discard),
    .err_free      (err_free),
    .err_dup       (err_dup)
  );

  // Banks: write queue, operand copy, retirement copy
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    yampa_rob_write_queue #(
      .BANK (b)
    ) u_queue (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .wbp_valid     (wbp_valid),
      .wbp_tag       (wbp_tag),
      .wbp_value     (wbp_value),
      .wbp_code      (wbp_code),
      .wbp_discard   (wbp_discard),
      .entry_live    (wq_live[8*b +: 8]),
      .entry_groups  (wq_group[48*b +: 48]),
      .fwd_select    (fwd_select[8*b +: 8]),
      .fwd_value     (fwd_value[64*b +: 64]),
      .drain_valid   (drain_valid[b]),
      .drain_group   (drain_group[6*b +: 6]),
      .drain_value   (drain_value[64*b +: 64]),
      .drain_code    (drain_code[4*b +: 4]),
      .drain_discard (drain_discard[b]),
      .cred_return   (cred_return[b]),
      .empty         (queue_empty[b])
    );
  end

  // Name the macros for the floorplan
  yampa_rob_regfile u_bank0_operand (
    .clk   (clk),
    .ren   (opm_ren[0]),
    .raddr (opm_raddr[5:0]),
    .rdata (opm_rdata[63:0]),
    .wen   (drain_valid[0] & ~drain_discard[0]),
    .waddr (drain_group[5:0]),
    .wdata (drain_value[63:0])
  );

  yampa_rob_regfile u_bank1_operand (
    .clk   (clk),
    .ren   (opm_ren[1]),
    .raddr (opm_raddr[11:6]),
    .rdata (opm_rdata[127:64]),
    .wen   (drain_valid[1] & ~drain_discard[1]),
    .waddr (drain_group[11:6]),
    .wdata (drain_value[127:64])
  );

  yampa_rob_regfile u_bank2_operand (
    .clk   (clk),
    .ren   (opm_ren[2]),
    .raddr (opm_raddr[17:12]),
    .rdata (opm_rdata[191:128]),
    .wen   (drain_valid[2] & ~drain_discard[2]),
    .waddr (drain_group[17:12]),
    .wdata (drain_value[191:128])
  );

  yampa_rob_regfile u_bank3_operand (
    .clk   (clk),
    .ren   (opm_ren[3]),
    .raddr (opm_raddr[23:18]),
    .rdata (opm_rdata[255:192]),
    .wen   (drain_valid[3] & ~drain_discard[3]),
    .waddr (drain_group[23:18]),
    .wdata (drain_value[255:192])
  );

  yampa_rob_regfile u_bank0_retire (
    .clk   (clk),
    .ren   (rtm_ren[0]),
    .raddr (rtm_raddr),
    .rdata (rtm_rdata[63:0]),
    .wen   (drain_valid[0] & ~drain_discard[0]),
    .waddr (drain_group[5:0]),
    .wdata (drain_value[63:0])
  );

  yampa_rob_regfile u_bank1_retire (
    .clk   (clk),
    .ren   (rtm_ren[1]),
    .raddr (rtm_raddr),
    .rdata (rtm_rdata[127:64]),
    .wen   (drain_valid[1] & ~drain_discard[1]),
    .waddr (drain_group[11:6]),
    .wdata (drain_value[127:64])
  );

  yampa_rob_regfile u_bank2_retire (
    .clk   (clk),
    .ren   (rtm_ren[2]),
    .raddr (rtm_raddr),
    .rdata (rtm_rdata[191:128]),
    .wen   (drain_valid[2] & ~drain_discard[2]),
    .waddr (drain_group[17:12]),
    .wdata (drain_value[191:128])
  );

  yampa_rob_regfile u_bank3_retire (
    .clk   (clk),
    .ren   (rtm_ren[3]),
    .raddr (rtm_raddr),
    .rdata (rtm_rdata[255:192]),
    .wen   (drain_valid[3] & ~drain_discard[3]),
    .waddr (drain_group[23:18]),
    .wdata (drain_value[255:192])
  );

  // Retirement
  yampa_rob_retire u_retire (
    .clk               (clk),
    .rst               (rst),
    .st_slot_valid     (st_slot_valid),
    .st_done           (st_done),
    .st_code           (st_code),
    .st_group_live     (st_group_live),
    .queue_empty       (queue_empty),
    .rtm_ren           (rtm_ren),
    .rtm_raddr         (rtm_raddr),
    .rtm_rdata         (rtm_rdata),
    .dstm_ren          (dstm_ren),
    .dstm_rdata        (dstm_rdata),
    .arf_wen           (arf_wen),
    .arf_waddr         (arf_waddr),
    .arf_wdata         (arf_wdata),
    .ret_clr_valid     (ret_clr_valid),
    .ret_clr_reg       (ret_clr_reg),
    .ret_clr_tag       (ret_clr_tag),
    .retire_clr_valid  (retire_clr_valid),
    .retire_clr_group  (retire_clr_group),
    .retire_group_done (retire_group_done),
    .ret_valid         (ret_valid),
    .ret_tag           (ret_tag),
    .ret_dst           (ret_dst),
    .ret_dst_used      (ret_dst_used),
    .ret_code          (ret_code),
    .ret_flush         (ret_flush),
    .flush             (flush),
    .flush_group       (flush_group),
    .head_group        (head_group),
    .disp_block        (disp_block),
    .wb_window         (wb_window)
  );

  // Architectural register file
  yampa_rob_arf u_arf (
    .clk       (clk),
    .scan_en   (scan_en),
    .arf_wen   (arf_wen),
    .arf_waddr (arf_waddr),
    .arf_wdata (arf_wdata),
    .arf_raddr (arf_raddr),
    .arf_rdata (arf_rdata)
  );

  // Fill bus stage
  yampa_rob_fill u_fill (
    .clk      (clk),
    .rst      (rst),
    .fill_in  (fill_in),
    .fill_out (fill_out)
  );

  // APB slave in the pclk domain
  yampa_rob_apb u_apb (
    .pclk          (pclk),
    .prst          (prst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_alive    (core_alive),
    .csr_req       (csr_req),
    .csr_req_data  (csr_req_data),
    .csr_ack       (csr_ack),
    .csr_ack_data  (csr_ack_data),
    .ctrl_req      (ctrl_req),
    .ctrl_req_data (ctrl_req_data),
    .ctrl_ack      (ctrl_ack)
  );

  // Core-side registers
  yampa_rob_csr u_csr (
    .clk            (clk),
    .rst            (rst),
    .csr_req        (csr_req),
    .csr_req_data   (csr_req_data),
    .csr_ack        (csr_ack),
    .csr_ack_data   (csr_ack_data),
    .ctrl_req       (ctrl_req),
    .ctrl_req_data  (ctrl_req_data),
    .ctrl_ack       (ctrl_ack),
    .core_alive     (core_alive),
    .err_free       (err_free),
    .err_dup        (err_dup),
    .conflict_event (conflict_event),
    .cfg_cache_en   (cfg_cache_en)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan_in;
  // verilator lint_on UNUSEDSIGNAL
  assign unused_scan_in = ^scan_in;

endmodule
