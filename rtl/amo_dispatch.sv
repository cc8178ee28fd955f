// ============================================================================
// amo_dispatch.sv : slice channel registers and lane credits
// ============================================================================
module amo_dispatch
  import amo_pkg::*;
(
  // ---- Clock and reset -----------------------------------------------------
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   core_rst_n,
  input  logic                                   test_mode,

  // ---- Candidates from the two ingress ports -------------------------------
  input  logic [1:0]                             cand_active,
  input  logic [1:0][SLICES-1:0]                 load_target,
  input  logic [1:0][SLICES-1:0]                 send_target,
  input  logic [1:0][BANK_WIDTH-1:0]             cand_bank,
  input  logic [1:0][ADDR_WIDTH-1:0]             cand_addr,
  input  logic [1:0][BIT_WIDTH-1:0]              cand_bit,
  input  logic [1:0]                             cand_op,
  input  logic [1:0][SLOT_WIDTH-1:0]             cand_slot,
  output logic [1:0][SLICES-1:0]                 credit_ok,

  // ---- Slice request lanes, indexed by lane then slice ---------------------
  output logic [1:0][SLICES-1:0]                 sreq_valid,
  output logic [1:0][SLICES-1:0][BANK_WIDTH-1:0] sreq_bank,
  output logic [1:0][SLICES-1:0][ADDR_WIDTH-1:0] sreq_addr,
  output logic [1:0][SLICES-1:0][BIT_WIDTH-1:0]  sreq_bit,
  output logic [1:0][SLICES-1:0]                 sreq_op,
  output logic [1:0][SLICES-1:0][SLOT_WIDTH-1:0] sreq_slot,
  input  logic [1:0][SLICES-1:0]                 sreq_credit
);

  localparam int CREDIT_WIDTH = 3;
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(LANE_FIFO);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic                                lane_clk;
    logic                                lane_enable;
    logic [SLICES-1:0]                   valid_q;
    logic [SLICES-1:0][CREDIT_WIDTH-1:0] credit_q;
    logic [SLICES-1:0][CREDIT_WIDTH-1:0] credit_kept;
    logic [SLICES-1:0][CREDIT_WIDTH-1:0] credit_spent;

    // ========================================================================
    // Valid pulses and credit counters
    // ========================================================================
    // The send is late in the cycle, so both counter values are prepared.
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
      assign credit_kept[slice]  = credit_q[slice] + CREDIT_WIDTH'(sreq_credit[lane][slice]);
      assign credit_spent[slice] = credit_kept[slice] - CREDIT_WIDTH'(1);
    end

    assign lane_enable = cand_active[lane] | (|valid_q) | (|sreq_credit[lane]) | ~reset_n;

    amo_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!reset_n) begin
        valid_q  <= '0;
        credit_q <= {SLICES{CREDIT_FULL}};
      end else begin
        valid_q  <= send_target[lane];
        for (int slice = 0; slice < SLICES; slice++) begin
          credit_q[slice] <= send_target[lane][slice] ? credit_spent[slice] : credit_kept[slice];
        end
      end
    end

    assign sreq_valid[lane] = valid_q;

    // ========================================================================
    // Channel registers
    // ========================================================================
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

      logic                  channel_clk;
      logic [BANK_WIDTH-1:0] bank_q;
      logic [ADDR_WIDTH-1:0] addr_q;
      logic [BIT_WIDTH-1:0]  bit_q;
      logic                  op_q;
      logic [SLOT_WIDTH-1:0] slot_q;

      assign credit_ok[lane][slice] = credit_q[slice] != '0;

      // Opened for any candidate aimed at this slice. A load without a send
      // leaves the valid bit at 0, so the payload is ignored.
      amo_clock_gate u_channel_gate (
        .clk         (clk),
        .enable      (load_target[lane][slice]),
        .test_enable (test_mode),
        .gated_clk   (channel_clk)
      );

      always_ff @(posedge channel_clk) begin
        bank_q <= cand_bank[lane];
        addr_q <= cand_addr[lane];
        bit_q  <= cand_bit[lane];
        op_q   <= cand_op[lane];
        slot_q <= cand_slot[lane];
      end

      assign sreq_bank[lane][slice] = bank_q;
      assign sreq_addr[lane][slice] = addr_q;
      assign sreq_bit[lane][slice]  = bit_q;
      assign sreq_op[lane][slice]   = op_q;
      assign sreq_slot[lane][slice] = slot_q;

      // ======================================================================
      // Checks
      // ======================================================================
      // The reset stage holds any value before the first reset, so the checks
      // also wait for the reset port.
      always_ff @(posedge clk) begin
        if (reset_n && core_rst_n) begin
          assert (!(send_target[lane][slice] && credit_q[slice] == '0));
          assert (credit_q[slice] <= CREDIT_FULL);
          assert (!(sreq_credit[lane][slice] && !send_target[lane][slice] && credit_q[slice] == CREDIT_FULL));
          assert (!(send_target[lane][slice] && !load_target[lane][slice]));
        end
      end

    end

  end

endmodule
