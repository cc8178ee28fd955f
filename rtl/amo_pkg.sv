// ============================================================================
// amo_pkg.sv : shared sizes of the atomic bitmap unit
// ============================================================================
package amo_pkg;

  // ---- Bitmap and hashing --------------------------------------------------
  localparam int VERTEX_WIDTH  = 32;
  localparam int OFFSET_WIDTH  = 18;
  localparam int WORD_WIDTH    = 12;
  localparam int BIT_WIDTH     = 6;
  localparam int BANK_WIDTH    = 2;
  localparam int ADDR_WIDTH    = 8;
  localparam int DATA_WIDTH    = 64;

  // ---- Requests and responses ----------------------------------------------
  localparam int TAG_WIDTH     = 16;
  localparam int ROB_DEPTH     = 128;
  localparam int SLOT_WIDTH    = 7;
  localparam logic OP_SET      = 1'b0;
  localparam logic OP_TEST_SET = 1'b1;

  // ---- Slice ---------------------------------------------------------------
  localparam int SLICES        = 4;
  localparam int LANE_FIFO     = 6;
  localparam int ENTRY_SLOTS   = 8;
  localparam int SUB_BANKS     = 4;

  // ---- Scan chains ---------------------------------------------------------
  localparam int SLICE_CHAINS  = 6;
  localparam int TOP_CHAINS    = 4;
  localparam int SCAN_CHAINS   = SLICES * SLICE_CHAINS + TOP_CHAINS;

endpackage
