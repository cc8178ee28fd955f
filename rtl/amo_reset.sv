// ============================================================================
// amo_reset.sv : reset stages and core hold-off
// ============================================================================
module amo_reset (
  // ---- Clocks --------------------------------------------------------------
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic test_mode,

  // ---- Reset ports ---------------------------------------------------------
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  // ---- Released resets -----------------------------------------------------
  output logic core_reset_n,
  output logic cfg_reset_n,
  output logic core_live
);

  logic       core_gated_clk;
  logic       cfg_gated_clk;
  logic [1:0] holdoff_q;

  // ==========================================================================
  // Core domain
  // ==========================================================================
  amo_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (core_gated_clk)
  );

  // Stage 1, also to the slices
  always_ff @(posedge core_gated_clk) begin
    core_reset_n <= core_rst_n;
  end

  // Two cycles past stage 1, so every slice has left reset first
  always_ff @(posedge core_gated_clk) begin
    if (!core_reset_n) begin
      holdoff_q <= '0;
    end else begin
      holdoff_q <= {holdoff_q[0], 1'b1};
    end
  end

  assign core_live = holdoff_q[1];

  // ==========================================================================
  // Configuration domain
  // ==========================================================================
  amo_clock_gate u_cfg_gate (
    .clk         (cfg_clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (cfg_gated_clk)
  );

  always_ff @(posedge cfg_gated_clk) begin
    cfg_reset_n <= cfg_rst_n;
  end

endmodule
