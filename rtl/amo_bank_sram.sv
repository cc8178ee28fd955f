// ============================================================================
// amo_bank_sram.sv : 256x64 single-port bitmap sub-bank
// ============================================================================
module amo_bank_sram
  import amo_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  enable,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] write_data,
  output logic [DATA_WIDTH-1:0] read_data
);

  // Held idle in test mode, so scan shift never writes the bitmap.
  logic chip_enable;
  logic write_enable;

  assign chip_enable  = enable & ~test_mode;
  assign write_enable = write & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
