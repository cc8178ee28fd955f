// ============================================================================
// amo_clock_gate.sv : integrated clock gate wrapper
// ============================================================================
module amo_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable cannot glitch the gated clock.
  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
