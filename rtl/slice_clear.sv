// ============================================================================
// slice_clear.sv : drain and zero the slice bitmap
// ============================================================================
module slice_clear
  import amo_pkg::*;
(
  input  logic                  edge_clk,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // ---- Control pins --------------------------------------------------------
  input  logic                  ctl_clear,
  output logic                  ctl_clear_busy,
  output logic                  ctl_clear_done,

  // ---- Slice ---------------------------------------------------------------
  input  logic                  drained,
  output logic                  intake_hold,
  output logic                  clear_active,
  output logic                  clear_write,
  output logic [ADDR_WIDTH-1:0] clear_addr
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;

  logic reset;

  assign reset = ~rst_n;

  // ==========================================================================
  // Request register and state
  // ==========================================================================
  // Busy and done are the state and drive the pins directly. A clear that
  // falls before done cancels at once.
  logic clear_request;
  logic zeroing;
  logic start;
  logic finish;
  logic busy_next;
  logic done_next;

  assign start     = clear_request & ~ctl_clear_busy & ~ctl_clear_done;
  assign finish    = zeroing & (clear_addr == LAST_ADDR);
  assign busy_next = clear_request & (start | (ctl_clear_busy & ~finish));
  assign done_next = clear_request & (ctl_clear_done | finish);

  always_ff @(posedge edge_clk) begin
    if (reset) begin
      clear_request  <= 1'b0;
      ctl_clear_busy <= 1'b0;
      ctl_clear_done <= 1'b0;
    end else begin
      clear_request  <= ctl_clear;
      ctl_clear_busy <= busy_next;
      ctl_clear_done <= done_next;
    end
  end

  // Intake stops from the first cycle the request is seen and stays stopped
  // until it falls, also after done.
  assign intake_hold  = clear_request | ctl_clear_busy | ctl_clear_done;
  assign clear_active = ctl_clear_busy | (clear_request & ~ctl_clear_done);

  // ==========================================================================
  // Zero-write counter
  // ==========================================================================
  // Zeroing starts only after a full cycle of held intake has found the
  // window and the sub-banks empty.
  logic counter_clk;

  amo_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (ctl_clear_busy | reset),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      zeroing    <= 1'b0;
      clear_addr <= '0;
    end else begin
      zeroing    <= busy_next & (zeroing | drained);
      clear_addr <= zeroing ? clear_addr + 1'b1 : '0;
    end
  end

  assign clear_write = zeroing & clear_request;

  // ==========================================================================
  // Checks
  // ==========================================================================
  zero_when_drained : assert property (@(posedge clk) disable iff (reset) ~clear_write | drained);

endmodule
