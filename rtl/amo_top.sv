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

  logic core_reset_n;
  logic cfg_reset_n;
  logic core_live;
  logic request_hold;
  logic request_open;

  // ==========================================================================
  // Reset stages
  // ==========================================================================
  amo_reset u_reset (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .core_reset_n (core_reset_n),
    .cfg_reset_n  (cfg_reset_n),
    .core_live    (core_live)
  );

  assign request_open = core_live & ~request_hold;

  // ==========================================================================
  // Ingress ports
  // ==========================================================================
  logic [VERTEX_WIDTH-1:0]    seg_base;
  logic [1:0]                 alloc_valid;
  logic [1:0][TAG_WIDTH-1:0]  alloc_tag;
  logic [1:0]                 alloc_op;
  logic [1:0]                 alloc_error;
  logic [1:0][SLOT_WIDTH-1:0] alloc_slot;
  logic [1:0]                 rob_room_one;
  logic [1:0]                 rob_room_two;
  logic [1:0]                 cand_active;
  logic [1:0][SLICES-1:0]     load_target;
  logic [1:0][SLICES-1:0]     send_target;
  logic [1:0][BANK_WIDTH-1:0] cand_bank;
  logic [1:0][ADDR_WIDTH-1:0] cand_addr;
  logic [1:0][BIT_WIDTH-1:0]  cand_bit;
  logic [1:0]                 cand_op;
  logic [1:0][SLOT_WIDTH-1:0] cand_slot;
  logic [1:0][SLICES-1:0]     credit_ok;

  amo_ingress u_ingress0 (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .port_open    (request_open),
    .req_valid    (req0_valid),
    .req_ready    (req0_ready),
    .req_vertex   (req0_vertex),
    .req_tag      (req0_tag),
    .req_op       (req0_op),
    .seg_base     (seg_base),
    .alloc_valid  (alloc_valid[0]),
    .alloc_tag    (alloc_tag[0]),
    .alloc_op     (alloc_op[0]),
    .alloc_error  (alloc_error[0]),
    .alloc_slot   (alloc_slot[0]),
    .rob_room_one (rob_room_one[0]),
    .rob_room_two (rob_room_two[0]),
    .cand_active  (cand_active[0]),
    .load_target  (load_target[0]),
    .send_target  (send_target[0]),
    .cand_bank    (cand_bank[0]),
    .cand_addr    (cand_addr[0]),
    .cand_bit     (cand_bit[0]),
    .cand_op      (cand_op[0]),
    .cand_slot    (cand_slot[0]),
    .credit_ok    (credit_ok[0])
  );

  amo_ingress u_ingress1 (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .port_open    (request_open),
    .req_valid    (req1_valid),
    .req_ready    (req1_ready),
    .req_vertex   (req1_vertex),
    .req_tag      (req1_tag),
    .req_op       (req1_op),
    .seg_base     (seg_base),
    .alloc_valid  (alloc_valid[1]),
    .alloc_tag    (alloc_tag[1]),
    .alloc_op     (alloc_op[1]),
    .alloc_error  (alloc_error[1]),
    .alloc_slot   (alloc_slot[1]),
    .rob_room_one (rob_room_one[1]),
    .rob_room_two (rob_room_two[1]),
    .cand_active  (cand_active[1]),
    .load_target  (load_target[1]),
    .send_target  (send_target[1]),
    .cand_bank    (cand_bank[1]),
    .cand_addr    (cand_addr[1]),
    .cand_bit     (cand_bit[1]),
    .cand_op      (cand_op[1]),
    .cand_slot    (cand_slot[1]),
    .credit_ok    (credit_ok[1])
  );

  // ==========================================================================
  // Dispatch to the slices
  // ==========================================================================
  logic [1:0][SLICES-1:0]                 sreq_valid;
  logic [1:0][SLICES-1:0][BANK_WIDTH-1:0] sreq_bank;
  logic [1:0][SLICES-1:0][ADDR_WIDTH-1:0] sreq_addr;
  logic [1:0][SLICES-1:0][BIT_WIDTH-1:0]  sreq_bit;
  logic [1:0][SLICES-1:0]                 sreq_op;
  logic [1:0][SLICES-1:0][SLOT_WIDTH-1:0] sreq_slot;
  logic [1:0][SLICES-1:0]                 sreq_credit;

  amo_dispatch u_dispatch (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .cand_active (cand_active),
    .load_target (load_target),
    .send_target (send_target),
    .cand_bank   (cand_bank),
    .cand_addr   (cand_addr),
    .cand_bit    (cand_bit),
    .cand_op     (cand_op),
    .cand_slot   (cand_slot),
    .credit_ok   (credit_ok),
    .sreq_valid  (sreq_valid),
    .sreq_bank   (sreq_bank),
    .sreq_addr   (sreq_addr),
    .sreq_bit    (sreq_bit),
    .sreq_op     (sreq_op),
    .sreq_slot   (sreq_slot),
    .sreq_credit (sreq_credit)
  );

  // ==========================================================================
  // Reorder buffers
  // ==========================================================================
  logic [1:0][SLICES-1:0]                 srsp_valid;
  logic [1:0][SLICES-1:0][SLOT_WIDTH-1:0] srsp_slot;
  logic [1:0][SLICES-1:0]                 srsp_won;

  amo_rob u_rob0 (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .alloc_valid (alloc_valid[0]),
    .alloc_tag   (alloc_tag[0]),
    .alloc_op    (alloc_op[0]),
    .alloc_error (alloc_error[0]),
    .alloc_slot  (alloc_slot[0]),
    .room_one    (rob_room_one[0]),
    .room_two    (rob_room_two[0]),
    .done_valid  (srsp_valid[0]),
    .done_slot   (srsp_slot[0]),
    .done_won    (srsp_won[0]),
    .rsp_valid   (rsp0_valid),
    .rsp_ready   (rsp0_ready),
    .rsp_tag     (rsp0_tag),
    .rsp_op      (rsp0_op),
    .rsp_won     (rsp0_won),
    .rsp_error   (rsp0_error)
  );

  amo_rob u_rob1 (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .alloc_valid (alloc_valid[1]),
    .alloc_tag   (alloc_tag[1]),
    .alloc_op    (alloc_op[1]),
    .alloc_error (alloc_error[1]),
    .alloc_slot  (alloc_slot[1]),
    .room_one    (rob_room_one[1]),
    .room_two    (rob_room_two[1]),
    .done_valid  (srsp_valid[1]),
    .done_slot   (srsp_slot[1]),
    .done_won    (srsp_won[1]),
    .rsp_valid   (rsp1_valid),
    .rsp_ready   (rsp1_ready),
    .rsp_tag     (rsp1_tag),
    .rsp_op      (rsp1_op),
    .rsp_won     (rsp1_won),
    .rsp_error   (rsp1_error)
  );

  // ==========================================================================
  // Configuration and counters
  // ==========================================================================
  logic [1:0]             window_len;
  logic                   clear_request;
  logic [SLICES-1:0]      slice_clear_done;
  logic [SLICES-1:0]      slice_clear_busy;
  logic [SLICES-1:0][1:0] slice_merged;
  logic [SLICES-1:0][2:0] slice_words;
  logic [SLICES-1:0][2:0] slice_stalls;

  amo_cfg u_cfg (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .test_mode        (test_mode),
    .core_reset_n     (core_reset_n),
    .cfg_reset_n      (cfg_reset_n),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .core_live        (core_live),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .seg_base         (seg_base),
    .window_len       (window_len),
    .clear_request    (clear_request),
    .request_hold     (request_hold),
    .slice_clear_done (slice_clear_done),
    .slice_clear_busy (slice_clear_busy),
    .slice_merged     (slice_merged),
    .slice_words      (slice_words),
    .slice_stalls     (slice_stalls),
    .req_accepted     (alloc_valid),
    .rsp_valid        ({rsp1_valid, rsp0_valid}),
    .rsp_ready        ({rsp1_ready, rsp0_ready}),
    .rsp_won          ({rsp1_won, rsp0_won}),
    .rsp_error        ({rsp1_error, rsp0_error})
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  amo_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sreq0_valid    (sreq_valid[0][0]),
    .sreq0_bank     (sreq_bank[0][0]),
    .sreq0_addr     (sreq_addr[0][0]),
    .sreq0_bit      (sreq_bit[0][0]),
    .sreq0_op       (sreq_op[0][0]),
    .sreq0_slot     (sreq_slot[0][0]),
    .sreq0_credit   (sreq_credit[0][0]),
    .sreq1_valid    (sreq_valid[1][0]),
    .sreq1_bank     (sreq_bank[1][0]),
    .sreq1_addr     (sreq_addr[1][0]),
    .sreq1_bit      (sreq_bit[1][0]),
    .sreq1_op       (sreq_op[1][0]),
    .sreq1_slot     (sreq_slot[1][0]),
    .sreq1_credit   (sreq_credit[1][0]),
    .srsp0_valid    (srsp_valid[0][0]),
    .srsp0_slot     (srsp_slot[0][0]),
    .srsp0_won      (srsp_won[0][0]),
    .srsp1_valid    (srsp_valid[1][0]),
    .srsp1_slot     (srsp_slot[1][0]),
    .srsp1_won      (srsp_won[1][0]),
    .ctl_window_len (window_len),
    .ctl_clear      (clear_request),
    .ctl_clear_busy (slice_clear_busy[0]),
    .ctl_clear_done (slice_clear_done[0]),
    .evt_merged     (slice_merged[0]),
    .evt_words      (slice_words[0]),
    .evt_stalls     (slice_stalls[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: SLICE_CHAINS]),
    .scan_out       (scan_out[0 +: SLICE_CHAINS])
  );

  amo_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sreq0_valid    (sreq_valid[0][1]),
    .sreq0_bank     (sreq_bank[0][1]),
    .sreq0_addr     (sreq_addr[0][1]),
    .sreq0_bit      (sreq_bit[0][1]),
    .sreq0_op       (sreq_op[0][1]),
    .sreq0_slot     (sreq_slot[0][1]),
    .sreq0_credit   (sreq_credit[0][1]),
    .sreq1_valid    (sreq_valid[1][1]),
    .sreq1_bank     (sreq_bank[1][1]),
    .sreq1_addr     (sreq_addr[1][1]),
    .sreq1_bit      (sreq_bit[1][1]),
    .sreq1_op       (sreq_op[1][1]),
    .sreq1_slot     (sreq_slot[1][1]),
    .sreq1_credit   (sreq_credit[1][1]),
    .srsp0_valid    (srsp_valid[0][1]),
    .srsp0_slot     (srsp_slot[0][1]),
    .srsp0_won      (srsp_won[0][1]),
    .srsp1_valid    (srsp_valid[1][1]),
    .srsp1_slot     (srsp_slot[1][1]),
    .srsp1_won      (srsp_won[1][1]),
    .ctl_window_len (window_len),
    .ctl_clear      (clear_request),
    .ctl_clear_busy (slice_clear_busy[1]),
    .ctl_clear_done (slice_clear_done[1]),
    .evt_merged     (slice_merged[1]),
    .evt_words      (slice_words[1]),
    .evt_stalls     (slice_stalls[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[SLICE_CHAINS +: SLICE_CHAINS])
  );

  amo_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sreq0_valid    (sreq_valid[0][2]),
    .sreq0_bank     (sreq_bank[0][2]),
    .sreq0_addr     (sreq_addr[0][2]),
    .sreq0_bit      (sreq_bit[0][2]),
    .sreq0_op       (sreq_op[0][2]),
    .sreq0_slot     (sreq_slot[0][2]),
    .sreq0_credit   (sreq_credit[0][2]),
    .sreq1_valid    (sreq_valid[1][2]),
    .sreq1_bank     (sreq_bank[1][2]),
    .sreq1_addr     (sreq_addr[1][2]),
    .sreq1_bit      (sreq_bit[1][2]),
    .sreq1_op       (sreq_op[1][2]),
    .sreq1_slot     (sreq_slot[1][2]),
    .sreq1_credit   (sreq_credit[1][2]),
    .srsp0_valid    (srsp_valid[0][2]),
    .srsp0_slot     (srsp_slot[0][2]),
    .srsp0_won      (srsp_won[0][2]),
    .srsp1_valid    (srsp_valid[1][2]),
    .srsp1_slot     (srsp_slot[1][2]),
    .srsp1_won      (srsp_won[1][2]),
    .ctl_window_len (window_len),
    .ctl_clear      (clear_request),
    .ctl_clear_busy (slice_clear_busy[2]),
    .ctl_clear_done (slice_clear_done[2]),
    .evt_merged     (slice_merged[2]),
    .evt_words      (slice_words[2]),
    .evt_stalls     (slice_stalls[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  amo_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sreq0_valid    (sreq_valid[0][3]),
    .sreq0_bank     (sreq_bank[0][3]),
    .sreq0_addr     (sreq_addr[0][3]),
    .sreq0_bit      (sreq_bit[0][3]),
    .sreq0_op       (sreq_op[0][3]),
    .sreq0_slot     (sreq_slot[0][3]),
    .sreq0_credit   (sreq_credit[0][3]),
    .sreq1_valid    (sreq_valid[1][3]),
    .sreq1_bank     (sreq_bank[1][3]),
    .sreq1_addr     (sreq_addr[1][3]),
    .sreq1_bit      (sreq_bit[1][3]),
    .sreq1_op       (sreq_op[1][3]),
    .sreq1_slot     (sreq_slot[1][3]),
    .sreq1_credit   (sreq_credit[1][3]),
    .srsp0_valid    (srsp_valid[0][3]),
    .srsp0_slot     (srsp_slot[0][3]),
    .srsp0_won      (srsp_won[0][3]),
    .srsp1_valid    (srsp_valid[1][3]),
    .srsp1_slot     (srsp_slot[1][3]),
    .srsp1_won      (srsp_won[1][3]),
    .ctl_window_len (window_len),
    .ctl_clear      (clear_request),
    .ctl_clear_busy (slice_clear_busy[3]),
    .ctl_clear_done (slice_clear_done[3]),
    .evt_merged     (slice_merged[3]),
    .evt_words      (slice_words[3]),
    .evt_stalls     (slice_stalls[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // ==========================================================================
  // Top-level scan chains
  // ==========================================================================
  // Chains 24 to 27 hold the top's own registers and are stitched in the
  // flow, so they carry nothing in the RTL.
  logic scan_unused;

  assign scan_unused                           = &{1'b0, scan_in[SCAN_CHAINS-1 -: TOP_CHAINS]};
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
