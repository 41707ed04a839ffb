// Yampa-ROB sizes
package yampa_rob_pkg;

  localparam int SLOTS = 4;
  localparam int BANKS = 4;
  localparam int GROUPS = 64;
  localparam int ENTRIES = GROUPS * SLOTS;
  localparam int TAG_W = 8;
  localparam int GROUP_W = 6;
  localparam int REG_W = 5;
  localparam int REGS = 32;
  localparam int XLEN = 64;
  localparam int CODE_W = 4;
  localparam int OPERANDS = 2 * SLOTS;

  // Eight groups stay out of reuse after retirement, so a lookup made before
  // its producer retired still finds the producer's status and value.
  localparam int MAX_GROUPS = 56;

  localparam int QUEUE_DEPTH = 8;
  localparam int FLUSH_WB_BOUND = 16;

  localparam int FILL_W = 288;
  localparam int FILL_DATA_W = 256;

  localparam logic [31:0] BLOCK_ID = 32'h5952_4F42;

endpackage
