// ============================================================================
// amo_sched.sv : oldest-first sub-bank scheduler
// ============================================================================
module amo_sched
  import amo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
)
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // ---- Window --------------------------------------------------------------
  input  logic [WINDOW_DEPTH-1:0]                  entry_closed,
  input  logic [WINDOW_DEPTH-1:0][BANK_WIDTH-1:0]  entry_bank,
  input  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0] entry_older,

  // ---- Sub-banks -----------------------------------------------------------
  input  logic [SUB_BANKS-1:0]                     grant_blocked,
  output logic [SUB_BANKS-1:0]                     grant_valid,
  output logic [SUB_BANKS-1:0][WINDOW_DEPTH-1:0]   grant,
  output logic [SUB_BANKS-1:0]                     bank_stall
);

  // ==========================================================================
  // Oldest closed entry of each sub-bank
  // ==========================================================================
  logic [SUB_BANKS-1:0][WINDOW_DEPTH-1:0] bank_closed;
  logic [WINDOW_DEPTH-1:0] oldest;

  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_bank_closed
    for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
      assign bank_closed[b][e] = entry_closed[e] & (entry_bank[e] == BANK_WIDTH'(b));
    end
  end

  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_oldest
    assign oldest[e] = entry_closed[e] & ~|(bank_closed[entry_bank[e]] & entry_older[e]);
  end

  // ==========================================================================
  // Grants
  // ==========================================================================
  // Allocation order is total among busy entries, so a sub-bank with a closed
  // entry always has an oldest one, and the grant valid needs no priority.
  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_grant
    assign grant[b]       = bank_closed[b] & oldest & {WINDOW_DEPTH{~grant_blocked[b]}};
    assign grant_valid[b] = |bank_closed[b] & ~grant_blocked[b];
    assign bank_stall[b]  = |bank_closed[b] & grant_blocked[b];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  for (genvar b = 0; b < SUB_BANKS; b++) begin : g_check
    grant_onehot : assert property (@(posedge clk) disable iff (!rst_n) (grant[b] & (grant[b] - 1'b1)) == '0);
    grant_served : assert property (@(posedge clk) disable iff (!rst_n) grant_valid[b] == (|grant[b]));
  end

endmodule
