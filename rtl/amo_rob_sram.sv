// ============================================================================
// amo_rob_sram.sv : 128x64 1R1W reorder-buffer store
// ============================================================================
module amo_rob_sram
  import amo_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  write,
  input  logic [SLOT_WIDTH-1:0] write_addr,
  input  logic [DATA_WIDTH-1:0] write_data,
  input  logic                  read,
  input  logic [SLOT_WIDTH-1:0] read_addr,
  output logic [DATA_WIDTH-1:0] read_data
);

  // Held idle in test mode, like the bitmap banks.
  logic write_enable;
  logic read_enable;

  assign write_enable = write & ~test_mode;
  assign read_enable  = read & ~test_mode;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({DATA_WIDTH{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
