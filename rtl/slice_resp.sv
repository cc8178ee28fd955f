// ============================================================================
// slice_resp.sv : completion select to the reorder buffers
// ============================================================================
module slice_resp
  import amo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
)
(
  input  logic                                                     edge_clk,
  input  logic                                                     rst_n,

  // ---- Completions held in the window --------------------------------------
  input  logic [WINDOW_DEPTH-1:0][WINDOW_DEPTH-1:0]                entry_older,
  input  logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0]                 request_pending,
  input  logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0]                 request_port,
  input  logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0][SLOT_WIDTH-1:0] request_slot,
  input  logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0]                 request_won,
  output logic [1:0][WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0]            request_sent,

  // ---- Completion outputs --------------------------------------------------
  output logic [1:0]                                               srsp_valid,
  output logic [1:0][SLOT_WIDTH-1:0]                               srsp_slot,
  output logic [1:0]                                               srsp_won
);

  for (genvar p = 0; p < 2; p++) begin : g_port

    // ==========================================================================
    // Oldest entry with a completion for this port
    // ==========================================================================
    logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0] ready;
    logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0] first_ready;
    logic [WINDOW_DEPTH-1:0] has_ready;
    logic [WINDOW_DEPTH-1:0] oldest;
    logic [WINDOW_DEPTH-1:0][SLOT_WIDTH-1:0] sent_slot_by;
    logic [WINDOW_DEPTH-1:0] sent_won_by;

    for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
      assign ready[e]     = request_pending[e] & (p == 0 ? ~request_port[e] : request_port[e]);
      assign has_ready[e] = |ready[e];
      assign oldest[e]    = has_ready[e] & ~|(has_ready & entry_older[e]);

      for (genvar s = 0; s < ENTRY_SLOTS; s++) begin : g_slot
        if (s == 0) begin : g_lowest
          assign first_ready[e][s] = ready[e][s];
        end else begin : g_upper
          assign first_ready[e][s] = ready[e][s] & ~|ready[e][s-1:0];
        end
      end

      assign request_sent[p][e] = first_ready[e] & {ENTRY_SLOTS{oldest[e]}};

      // ---- Selected slot of this entry ---------------------------------------
      logic [SLOT_WIDTH-1:0] entry_slot;
      logic entry_won;

      always_comb begin
        entry_slot = '0;
        for (int s = 0; s < ENTRY_SLOTS; s++)
          entry_slot = entry_slot | (request_slot[e][s] & {SLOT_WIDTH{first_ready[e][s]}});
      end

      assign entry_won       = |(request_won[e] & first_ready[e]);
      assign sent_slot_by[e] = entry_slot & {SLOT_WIDTH{oldest[e]}};
      assign sent_won_by[e]  = entry_won & oldest[e];
    end

    // ==========================================================================
    // Output register
    // ==========================================================================
    logic [SLOT_WIDTH-1:0] sent_slot;
    logic sent_won;

    always_comb begin
      sent_slot = '0;
      for (int e = 0; e < WINDOW_DEPTH; e++)
        sent_slot = sent_slot | sent_slot_by[e];
    end

    assign sent_won = |sent_won_by;

    logic valid_q;
    logic [SLOT_WIDTH-1:0] slot_q;
    logic won_q;

    always_ff @(posedge edge_clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= |has_ready;
    end

    always_ff @(posedge edge_clk) begin
      slot_q <= sent_slot;
      won_q  <= sent_won;
    end

    assign srsp_valid[p] = valid_q;
    assign srsp_slot[p]  = slot_q;
    assign srsp_won[p]   = won_q;

    // ==========================================================================
    // Checks
    // ==========================================================================
    oldest_onehot : assert property (@(posedge edge_clk) disable iff (!rst_n) (oldest & (oldest - 1'b1)) == '0);
    oldest_found  : assert property (@(posedge edge_clk) disable iff (!rst_n) ~|has_ready | (|oldest));
    sent_onehot   : assert property (@(posedge edge_clk) disable iff (!rst_n) (request_sent[p] & (request_sent[p] - 1'b1)) == '0);

  end

endmodule
