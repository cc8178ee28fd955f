// ============================================================================
// amo_slice.sv : one hardened slice of the visited bitmap
// ============================================================================
module amo_slice
  import amo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
)
(
  // ---- Clock and reset -----------------------------------------------------
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // ---- Request lane 0 (from port 0) ----------------------------------------
  input  logic                   sreq0_valid,
  input  logic [BANK_WIDTH-1:0]  sreq0_bank,
  input  logic [ADDR_WIDTH-1:0]  sreq0_addr,
  input  logic [BIT_WIDTH-1:0]   sreq0_bit,
  input  logic                   sreq0_op,
  input  logic [SLOT_WIDTH-1:0]  sreq0_slot,
  output logic                   sreq0_credit,

  // ---- Request lane 1 (from port 1) ----------------------------------------
  input  logic                   sreq1_valid,
  input  logic [BANK_WIDTH-1:0]  sreq1_bank,
  input  logic [ADDR_WIDTH-1:0]  sreq1_addr,
  input  logic [BIT_WIDTH-1:0]   sreq1_bit,
  input  logic                   sreq1_op,
  input  logic [SLOT_WIDTH-1:0]  sreq1_slot,
  output logic                   sreq1_credit,

  // ---- Completions to reorder buffer 0 -------------------------------------
  output logic                   srsp0_valid,
  output logic [SLOT_WIDTH-1:0]  srsp0_slot,
  output logic                   srsp0_won,

  // ---- Completions to reorder buffer 1 -------------------------------------
  output logic                   srsp1_valid,
  output logic [SLOT_WIDTH-1:0]  srsp1_slot,
  output logic                   srsp1_won,

  // ---- Control from the configuration block --------------------------------
  input  logic [1:0]             ctl_window_len,
  input  logic                   ctl_clear,
  output logic                   ctl_clear_busy,
  output logic                   ctl_clear_done,

  // ---- Event counts, one cycle each ----------------------------------------
  output logic [1:0]             evt_merged,
  output logic [2:0]             evt_words,
  output logic [2:0]             evt_stalls,

  // ---- Test ----------------------------------------------------------------
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

endmodule
