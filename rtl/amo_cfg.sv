// ============================================================================
// amo_cfg.sv : AXI4-Lite registers, bitmap clear and event counters
// ============================================================================
module amo_cfg
  import amo_pkg::*;
(
  // ---- Clocks and resets ---------------------------------------------------
  input  logic                          core_clk,
  input  logic                          cfg_clk,
  input  logic                          test_mode,
  input  logic                          core_reset_n,
  input  logic                          cfg_reset_n,
  input  logic                          core_rst_n,
  input  logic                          cfg_rst_n,
  input  logic                          core_live,

  // ---- AXI4-Lite slave -----------------------------------------------------
  input  logic                          axil_awvalid,
  output logic                          axil_awready,
  input  logic [11:0]                   axil_awaddr,
  input  logic                          axil_wvalid,
  output logic                          axil_wready,
  input  logic [31:0]                   axil_wdata,
  input  logic [3:0]                    axil_wstrb,
  output logic                          axil_bvalid,
  input  logic                          axil_bready,
  output logic [1:0]                    axil_bresp,
  input  logic                          axil_arvalid,
  output logic                          axil_arready,
  input  logic [11:0]                   axil_araddr,
  output logic                          axil_rvalid,
  input  logic                          axil_rready,
  output logic [31:0]                   axil_rdata,
  output logic [1:0]                    axil_rresp,

  // ---- Configuration to the core -------------------------------------------
  output logic [VERTEX_WIDTH-1:0]       seg_base,
  output logic [1:0]                    window_len,
  output logic                          clear_request,
  output logic                          request_hold,

  // ---- Slice status and events ---------------------------------------------
  input  logic [SLICES-1:0]             slice_clear_done,
  input  logic [SLICES-1:0]             slice_clear_busy,
  input  logic [SLICES-1:0][1:0]        slice_merged,
  input  logic [SLICES-1:0][2:0]        slice_words,
  input  logic [SLICES-1:0][2:0]        slice_stalls,

  // ---- Port events ---------------------------------------------------------
  input  logic [1:0]                    req_accepted,
  input  logic [1:0]                    rsp_valid,
  input  logic [1:0]                    rsp_ready,
  input  logic [1:0]                    rsp_won,
  input  logic [1:0]                    rsp_error
);

  // ---- Register map, word index of the byte offset -------------------------
  localparam int INDEX_WIDTH = 10;

  localparam logic [INDEX_WIDTH-1:0] REG_ID       = 10'h000;
  localparam logic [INDEX_WIDTH-1:0] REG_CONTROL  = 10'h001;
  localparam logic [INDEX_WIDTH-1:0] REG_STATUS   = 10'h002;
  localparam logic [INDEX_WIDTH-1:0] REG_SEG_BASE = 10'h003;
  localparam logic [INDEX_WIDTH-1:0] REG_WINDOW   = 10'h004;
  localparam logic [INDEX_WIDTH-1:0] REG_COUNT    = 10'h008;

  localparam logic [31:0] BLOCK_ID    = 32'h414D4F01;
  localparam logic [1:0]  WINDOW_INIT = 2'd3;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // ---- Counters ------------------------------------------------------------
  localparam int COUNTERS    = 7;
  localparam int COUNT_REQ0  = 0;
  localparam int COUNT_REQ1  = 1;
  localparam int COUNT_WON   = 2;
  localparam int COUNT_ERROR = 3;
  localparam int COUNT_MERGE = 4;
  localparam int COUNT_WORD  = 5;
  localparam int COUNT_STALL = 6;
  localparam int STEP_WIDTH  = 5;

  typedef enum logic [1:0] {
    CLEAR_IDLE    = 2'd0,
    CLEAR_START   = 2'd1,
    CLEAR_REQUEST = 2'd2,
    CLEAR_RELEASE = 2'd3
  } clear_state_t;

  function automatic logic is_mapped(input logic [INDEX_WIDTH-1:0] index);
    return (index <= REG_WINDOW) || (index >= REG_COUNT && index < REG_COUNT + INDEX_WIDTH'(COUNTERS));
  endfunction

  logic                      cfg_open;
  logic                      clear_busy;
  logic                      count_reset_q;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [SLICES-1:0]         done_q;
  logic [SLICES-1:0]         busy_q;

  // ==========================================================================
  // AXI4-Lite handshakes (cfg_clk)
  // ==========================================================================
  logic handshake_clk;
  logic aw_full_q;
  logic w_full_q;
  logic ar_full_q;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic write_fire;
  logic aw_full_d;
  logic w_full_d;
  logic bvalid_d;
  logic rvalid_d;

  // Readys stay low through a core reset and its hold-off, and through a
  // configuration reset from the first edge that samples it.
  assign cfg_open = core_live & core_rst_n & cfg_rst_n;

  // Channel handshakes
  assign aw_handshake = axil_awvalid & awready_q;
  assign w_handshake  = axil_wvalid & wready_q;
  assign ar_handshake = axil_arvalid & arready_q;
  assign write_fire   = (aw_full_q | aw_handshake) & (w_full_q | w_handshake);

  assign aw_full_d = (aw_full_q | aw_handshake) & ~write_fire;
  assign w_full_d  = (w_full_q | w_handshake) & ~write_fire;

  // A response already at 1 survives a core reset until it is taken.
  assign bvalid_d = cfg_rst_n & (write_fire | (bvalid_q & ~axil_bready));
  assign rvalid_d = cfg_rst_n & (ar_full_q | (rvalid_q & ~axil_rready));

  amo_clock_gate u_handshake_gate (
    .clk         (cfg_clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (!cfg_reset_n) begin
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      ar_full_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      aw_full_q <= aw_full_d;
      w_full_q  <= w_full_d;
      ar_full_q <= ar_handshake;
      awready_q <= cfg_open & ~aw_full_d & ~bvalid_d;
      wready_q  <= cfg_open & ~w_full_d & ~bvalid_d;
      arready_q <= cfg_open & ~ar_handshake & ~rvalid_d;
      bvalid_q  <= bvalid_d;
      rvalid_q  <= rvalid_d;
    end
  end

  assign axil_awready = awready_q;
  assign axil_wready  = wready_q;
  assign axil_arready = arready_q;
  assign axil_bvalid  = bvalid_q;
  assign axil_rvalid  = rvalid_q;

  // ==========================================================================
  // Write path (cfg_clk)
  // ==========================================================================
  logic                   aw_clk;
  logic                   w_clk;
  logic                   b_clk;
  logic [INDEX_WIDTH-1:0] aw_index_q;
  logic [31:0]            w_data_q;
  logic [3:0]             w_strobe_q;
  logic [1:0]             bresp_q;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [31:0]            write_data;
  logic [3:0]             write_strobe;
  logic                   write_unused;

  amo_clock_gate u_aw_gate (
    .clk         (cfg_clk),
    .enable      (aw_handshake),
    .test_enable (test_mode),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_index_q <= axil_awaddr[11:2];
  end

  amo_clock_gate u_w_gate (
    .clk         (cfg_clk),
    .enable      (w_handshake),
    .test_enable (test_mode),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q   <= axil_wdata;
    w_strobe_q <= axil_wstrb;
  end

  // The write takes effect on the edge of the later handshake, with that
  // channel's value taken straight from the port.
  assign write_index  = aw_full_q ? aw_index_q : axil_awaddr[11:2];
  assign write_unused = &{1'b0, axil_awaddr[1:0], axil_araddr[1:0]};
  assign write_data   = w_full_q ? w_data_q : axil_wdata;
  assign write_strobe = w_full_q ? w_strobe_q : axil_wstrb;

  amo_clock_gate u_b_gate (
    .clk         (cfg_clk),
    .enable      (write_fire | ~cfg_reset_n),
    .test_enable (test_mode),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (!cfg_reset_n) begin
      bresp_q <= RESP_OKAY;
    end else begin
      bresp_q <= is_mapped(write_index) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign axil_bresp = bresp_q;

  // ==========================================================================
  // Configuration registers (cfg_clk)
  // ==========================================================================
  logic                    base_clk;
  logic                    window_clk;
  logic                    base_write;
  logic                    window_write;
  logic                    control_write;
  logic [VERTEX_WIDTH-1:0] seg_base_q;
  logic [1:0]              window_q;

  // Write decode
  assign base_write    = write_fire & (write_index == REG_SEG_BASE);
  assign window_write  = write_fire & (write_index == REG_WINDOW) & write_strobe[0];
  assign control_write = write_fire & (write_index == REG_CONTROL) & write_strobe[0];

  amo_clock_gate u_base_gate (
    .clk         (cfg_clk),
    .enable      (base_write | ~cfg_reset_n),
    .test_enable (test_mode),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!cfg_reset_n) begin
      seg_base_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strobe[lane]) begin
          seg_base_q[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  amo_clock_gate u_window_gate (
    .clk         (cfg_clk),
    .enable      (window_write | ~cfg_reset_n),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!cfg_reset_n) begin
      window_q <= WINDOW_INIT;
    end else begin
      window_q <= write_data[1:0];
    end
  end

  assign seg_base   = seg_base_q;
  assign window_len = window_q;

  // ==========================================================================
  // Bitmap clear (cfg_clk)
  // ==========================================================================
  logic         control_clk;
  logic         control_enable;
  logic         clear_write;
  logic         all_done;
  logic         none_done;
  logic         clear_request_q;
  clear_state_t clear_state_q;
  clear_state_t clear_state_d;

  assign clear_write = control_write & write_data[0];
  assign all_done    = &done_q;
  assign none_done   = ~|done_q;

  // A request is raised only once every slice has dropped its done flag, and
  // a clear written while the slices release starts again after them.
  always_comb begin
    clear_state_d = clear_state_q;
    case (clear_state_q)
      CLEAR_IDLE: begin
        if (clear_write && none_done) begin
          clear_state_d = CLEAR_REQUEST;
        end else if (clear_write) begin
          clear_state_d = CLEAR_START;
        end
      end
      CLEAR_START: begin
        if (none_done) begin
          clear_state_d = CLEAR_REQUEST;
        end
      end
      CLEAR_REQUEST: begin
        if (all_done) begin
          clear_state_d = CLEAR_RELEASE;
        end
      end
      CLEAR_RELEASE: begin
        if (clear_write) begin
          clear_state_d = CLEAR_START;
        end else if (none_done) begin
          clear_state_d = CLEAR_IDLE;
        end
      end
    endcase
  end

  assign clear_busy     = clear_state_q != CLEAR_IDLE;
  assign control_enable = control_write | clear_busy | count_reset_q | ~cfg_reset_n;

  amo_clock_gate u_control_gate (
    .clk         (cfg_clk),
    .enable      (control_enable),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!cfg_reset_n) begin
      clear_state_q   <= CLEAR_IDLE;
      clear_request_q <= 1'b0;
      count_reset_q   <= 1'b0;
    end else begin
      clear_state_q   <= clear_state_d;
      clear_request_q <= clear_state_d == CLEAR_REQUEST;
      count_reset_q   <= control_write & write_data[1];
    end
  end

  assign clear_request = clear_request_q;

  // Ports stay closed while a clear runs, while the configuration is in
  // reset, and until every slice has stopped a cancelled clear.
  assign request_hold = clear_busy | ~cfg_reset_n | (|busy_q);

  // ==========================================================================
  // Read path (cfg_clk)
  // ==========================================================================
  logic                   ar_clk;
  logic                   r_clk;
  logic [INDEX_WIDTH-1:0] ar_index_q;
  logic [INDEX_WIDTH-1:0] count_index;
  logic [31:0]            read_value;
  logic [31:0]            rdata_q;
  logic [1:0]             rresp_q;

  amo_clock_gate u_ar_gate (
    .clk         (cfg_clk),
    .enable      (ar_handshake),
    .test_enable (test_mode),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_index_q <= axil_araddr[11:2];
  end

  assign count_index = ar_index_q - REG_COUNT;

  // Read mux, counters sampled from the core domain
  always_comb begin
    read_value = '0;
    if (ar_index_q == REG_ID) begin
      read_value = BLOCK_ID;
    end else if (ar_index_q == REG_STATUS) begin
      read_value = {31'd0, clear_busy};
    end else if (ar_index_q == REG_SEG_BASE) begin
      read_value = seg_base_q;
    end else if (ar_index_q == REG_WINDOW) begin
      read_value = {30'd0, window_q};
    end else if (ar_index_q >= REG_COUNT && count_index < INDEX_WIDTH'(COUNTERS)) begin
      read_value = counter_q[count_index[2:0]];
    end
  end

  amo_clock_gate u_r_gate (
    .clk         (cfg_clk),
    .enable      (ar_full_q | ~cfg_reset_n),
    .test_enable (test_mode),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (!cfg_reset_n) begin
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else begin
      rdata_q <= read_value;
      rresp_q <= is_mapped(ar_index_q) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign axil_rdata = rdata_q;
  assign axil_rresp = rresp_q;

  // ==========================================================================
  // Slice status and event capture (core_clk)
  // ==========================================================================
  logic                   status_clk;
  logic                   event_clk;
  logic                   event_enable;
  logic                   count_reset_seen_q;
  logic                   count_clear;
  logic [SLICES-1:0][1:0] merged_q;
  logic [SLICES-1:0][2:0] words_q;
  logic [SLICES-1:0][2:0] stalls_q;
  logic [1:0]             won_seen_q;
  logic [1:0]             error_seen_q;
  logic [1:0]             delivered;

  amo_clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!core_reset_n) begin
      done_q             <= '0;
      busy_q             <= '0;
      count_reset_seen_q <= 1'b0;
    end else begin
      done_q             <= slice_clear_done;
      busy_q             <= slice_clear_busy;
      count_reset_seen_q <= count_reset_q;
    end
  end

  // Delivered responses are captured on the free-running clock, so that no
  // input port reaches the event gate's enable, which is timed against the
  // gate's early clock.
  assign delivered = rsp_valid & rsp_ready;

  always_ff @(posedge status_clk) begin
    if (!core_reset_n) begin
      won_seen_q   <= '0;
      error_seen_q <= '0;
    end else begin
      won_seen_q   <= delivered & rsp_won;
      error_seen_q <= delivered & rsp_error;
    end
  end

  // COUNT_RESET is high for two core cycles, and only its first one clears.
  assign count_clear = count_reset_q & ~count_reset_seen_q;

  assign event_enable = (|slice_merged) | (|slice_words) | (|slice_stalls)
                      | (|merged_q) | (|words_q) | (|stalls_q) | ~core_reset_n;

  amo_clock_gate u_event_gate (
    .clk         (core_clk),
    .enable      (event_enable),
    .test_enable (test_mode),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!core_reset_n) begin
      merged_q <= '0;
      words_q  <= '0;
      stalls_q <= '0;
    end else begin
      merged_q <= slice_merged;
      words_q  <= slice_words;
      stalls_q <= slice_stalls;
    end
  end

  // ==========================================================================
  // Counters (core_clk)
  // ==========================================================================
  logic [COUNTERS-1:0][STEP_WIDTH-1:0] step;

  // Increments
  always_comb begin
    step              = '0;
    step[COUNT_REQ0]  = STEP_WIDTH'(req_accepted[0]);
    step[COUNT_REQ1]  = STEP_WIDTH'(req_accepted[1]);
    step[COUNT_WON]   = STEP_WIDTH'(won_seen_q[0]) + STEP_WIDTH'(won_seen_q[1]);
    step[COUNT_ERROR] = STEP_WIDTH'(error_seen_q[0]) + STEP_WIDTH'(error_seen_q[1]);
    for (int slice = 0; slice < SLICES; slice++) begin
      step[COUNT_MERGE] = step[COUNT_MERGE] + STEP_WIDTH'(merged_q[slice]);
      step[COUNT_WORD]  = step[COUNT_WORD] + STEP_WIDTH'(words_q[slice]);
      step[COUNT_STALL] = step[COUNT_STALL] + STEP_WIDTH'(stalls_q[slice]);
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter

    logic        counter_clk;
    logic [31:0] count_q;

    amo_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      ((|step[index]) | count_clear | ~core_reset_n),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    // Events of the clearing edge count after it.
    always_ff @(posedge counter_clk) begin
      if (!core_reset_n) begin
        count_q <= '0;
      end else if (count_clear) begin
        count_q <= 32'(step[index]);
      end else begin
        count_q <= count_q + 32'(step[index]);
      end
    end

    assign counter_q[index] = count_q;

  end

endmodule
