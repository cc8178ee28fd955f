// ============================================================================
// amo_top.sv : atomic bitmap-update unit, top level
// ============================================================================
module amo_top
  import amo_pkg::*;
(
  // ---- Clocks and resets ---------------------------------------------------
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  // ---- Request port 0 ------------------------------------------------------
  input  logic                    req0_valid,
  output logic                    req0_ready,
  input  logic [VERTEX_WIDTH-1:0] req0_vertex,
  input  logic [TAG_WIDTH-1:0]    req0_tag,
  input  logic                    req0_op,

  // ---- Request port 1 ------------------------------------------------------
  input  logic                    req1_valid,
  output logic                    req1_ready,
  input  logic [VERTEX_WIDTH-1:0] req1_vertex,
  input  logic [TAG_WIDTH-1:0]    req1_tag,
  input  logic                    req1_op,

  // ---- Response port 0 -----------------------------------------------------
  output logic                    rsp0_valid,
  input  logic                    rsp0_ready,
  output logic [TAG_WIDTH-1:0]    rsp0_tag,
  output logic                    rsp0_op,
  output logic                    rsp0_won,
  output logic                    rsp0_error,

  // ---- Response port 1 -----------------------------------------------------
  output logic                    rsp1_valid,
  input  logic                    rsp1_ready,
  output logic [TAG_WIDTH-1:0]    rsp1_tag,
  output logic                    rsp1_op,
  output logic                    rsp1_won,
  output logic                    rsp1_error,

  // ---- AXI4-Lite configuration slave ---------------------------------------
  input  logic                    axil_awvalid,
  output logic                    axil_awready,
  input  logic [11:0]             axil_awaddr,
  input  logic                    axil_wvalid,
  output logic                    axil_wready,
  input  logic [31:0]             axil_wdata,
  input  logic [3:0]              axil_wstrb,
  output logic                    axil_bvalid,
  input  logic                    axil_bready,
  output logic [1:0]              axil_bresp,
  input  logic                    axil_arvalid,
  output logic                    axil_arready,
  input  logic [11:0]             axil_araddr,
  output logic                    axil_rvalid,
  input  logic                    axil_rready,
  output logic [31:0]             axil_rdata,
  output logic [1:0]              axil_rresp,

  // ---- Test ----------------------------------------------------------------
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
