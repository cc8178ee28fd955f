// ============================================================================
// amo_tb.sv : self-checking top-level testbench of the bitmap unit
// ============================================================================
`timescale 1ns / 1ps

module amo_tb;
  import amo_model_pkg::*;

  localparam int SCAN_CHAINS  = 28;
  localparam int SPAN         = BITMAP_BITS;
  localparam int SWEEP_CYCLES = 256;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   core_clk;
  logic                   core_rst_n;
  logic                   cfg_clk;
  logic                   cfg_rst_n;

  logic                   req_valid  [2];
  logic                   req_ready  [2];
  logic [31:0]            req_vertex [2];
  logic [15:0]            req_tag    [2];
  logic                   req_op     [2];

  logic                   rsp_valid  [2];
  logic                   rsp_ready  [2];
  logic [15:0]            rsp_tag    [2];
  logic                   rsp_op     [2];
  logic                   rsp_won    [2];
  logic                   rsp_error  [2];

  logic                   axil_awvalid;
  logic                   axil_awready;
  logic [11:0]            axil_awaddr;
  logic                   axil_wvalid;
  logic                   axil_wready;
  logic [31:0]            axil_wdata;
  logic [3:0]             axil_wstrb;
  logic                   axil_bvalid;
  logic                   axil_bready;
  logic [1:0]             axil_bresp;
  logic                   axil_arvalid;
  logic                   axil_arready;
  logic [11:0]            axil_araddr;
  logic                   axil_rvalid;
  logic                   axil_rready;
  logic [31:0]            axil_rdata;
  logic [1:0]             axil_rresp;

  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  amo_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_vertex  (req_vertex[0]),
    .req0_tag     (req_tag[0]),
    .req0_op      (req_op[0]),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_vertex  (req_vertex[1]),
    .req1_tag     (req_tag[1]),
    .req1_op      (req_op[1]),
    .rsp0_valid   (rsp_valid[0]),
    .rsp0_ready   (rsp_ready[0]),
    .rsp0_tag     (rsp_tag[0]),
    .rsp0_op      (rsp_op[0]),
    .rsp0_won     (rsp_won[0]),
    .rsp0_error   (rsp_error[0]),
    .rsp1_valid   (rsp_valid[1]),
    .rsp1_ready   (rsp_ready[1]),
    .rsp1_tag     (rsp_tag[1]),
    .rsp1_op      (rsp_op[1]),
    .rsp1_won     (rsp_won[1]),
    .rsp1_error   (rsp_error[1]),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================
  real    period_ns;
  longint cycle;
  longint watchdog_cycles;

  // cfg_clk toggles on every core_clk rising edge, so each of its rising
  // edges is a core_clk rising edge.
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    cycle    = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      cycle    = cycle + 1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial watchdog_cycles = 40000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog expired", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  amo_model    model;
  string       test_name;
  int          seed;
  bit          checking;
  logic [31:0] base;

  // ---- Pin sample for the coming rising edge --------------------------------
  bit          s_taken;
  longint      s_edge;
  bit          s_cfg_edge;
  logic        s_core_rst_n;
  logic        s_cfg_rst_n;
  logic        s_req_valid  [2];
  logic        s_req_ready  [2];
  logic [31:0] s_req_vertex [2];
  logic [15:0] s_req_tag    [2];
  logic        s_req_op     [2];
  logic        s_rsp_valid  [2];
  logic        s_rsp_ready  [2];
  logic [15:0] s_rsp_tag    [2];
  logic        s_rsp_op     [2];
  logic        s_rsp_won    [2];
  logic        s_rsp_error  [2];
  logic        s_awvalid;
  logic        s_awready;
  logic        s_wvalid;
  logic        s_wready;
  logic        s_bvalid;
  logic        s_bready;
  logic [1:0]  s_bresp;
  logic        s_arvalid;
  logic        s_arready;
  logic        s_rvalid;
  logic        s_rready;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;

  // ---- Previous samples for hold checks -------------------------------------
  bit          p_valid;
  bit          p_core_low;
  logic        p_req_ready  [2];
  logic        p_rsp_valid  [2];
  logic        p_rsp_ready  [2];
  logic [19:0] p_rsp_payload[2];
  bit          pc_valid;
  bit          pc_cfg_low;
  logic        pc_bvalid;
  logic        pc_bready;
  logic [1:0]  pc_bresp;
  logic        pc_rvalid;
  logic        pc_rready;
  logic [31:0] pc_rdata;
  logic [1:0]  pc_rresp;

  // ---- Reset tracking ------------------------------------------------------
  bit          core_in_reset;
  longint      core_first;
  longint      core_last;
  longint      core_axi_from;
  bit          cfg_in_reset;
  longint      cfg_first;
  longint      cfg_last;
  int          deliveries_in_cfg_reset;

  // ---- Request drivers -----------------------------------------------------
  typedef struct {
    logic [31:0] vertex;
    bit          op;
    int          gap;
  } stimulus_t;

  stimulus_t   stimulus  [2][$];
  bit          presenting[2];
  bit          hold      [2];
  int          gap_count [2];
  logic [15:0] next_tag  [2];
  longint      accepted_total  [2];
  longint      last_accept_edge[2];
  bit          timed_phase;

  // ---- Load generator on one slice ------------------------------------------
  bit          load_active;
  int          load_reopen;
  bit          load_random;
  int          load_idle;
  bit          load_linger;
  longint      load_start;
  longint      load_end;
  int unsigned load_word  [4];
  longint      load_opened[4];

  // ---- Response sinks ------------------------------------------------------
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;

  int          rsp_mode        [2];
  int          rsp_percent     [2];
  bit          rsp_waiting     [2];
  longint      first_valid_edge[2];
  int          max_latency;
  longint      last_latency    [2];
  longint      timed_checked;

  // ---- AXI4-Lite master ----------------------------------------------------
  bit          wr_active;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  int          wr_order;
  int          wr_wait;
  int          wr_bdelay;
  bit          wr_aw_done;
  bit          wr_w_done;
  bit          wr_accepted;
  bit          wr_b_seen;
  bit          wr_done;
  bit          wr_aborted;
  longint      wr_accept_edge;
  logic [1:0]  wr_expect;

  bit          rd_active;
  logic [11:0] rd_addr;
  int          rd_wait;
  bit          rd_ar_done;
  bit          rd_r_seen;
  bit          rd_done;
  bit          rd_aborted;
  longint      rd_ar_edge;
  logic [31:0] rd_data;

  // ---- Idle watch ----------------------------------------------------------
  bit          idle_watch;
  bit          idle_reference_taken;
  logic [63:0] idle_reference;

  // ---- Delivery trace ------------------------------------------------------
  typedef struct {
    int          port;
    logic [15:0] tag;
    longint      accepted;
    longint      delivered;
  } delivery_t;

  bit          tracing;
  delivery_t   trace[$];

  // ---- Port hold of a clear ------------------------------------------------
  longint      hold_from;
  int          hold_span;
  int          holds_timed;

  // ==========================================================================
  // Sampling and commit
  // ==========================================================================
  // Every output is taken a quarter period after the falling edge, so the
  // values are exactly those that the next rising edge sees.
  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    take_sample();
  end

  function automatic void take_sample();
    s_taken      = 1;
    s_edge       = cycle + 1;
    s_cfg_edge   = cfg_clk == 1'b0;
    s_core_rst_n = core_rst_n;
    s_cfg_rst_n  = cfg_rst_n;
    for (int p = 0; p < 2; p++) begin
      s_req_valid[p]  = req_valid[p];
      s_req_ready[p]  = req_ready[p];
      s_req_vertex[p] = req_vertex[p];
      s_req_tag[p]    = req_tag[p];
      s_req_op[p]     = req_op[p];
      s_rsp_valid[p]  = rsp_valid[p];
      s_rsp_ready[p]  = rsp_ready[p];
      s_rsp_tag[p]    = rsp_tag[p];
      s_rsp_op[p]     = rsp_op[p];
      s_rsp_won[p]    = rsp_won[p];
      s_rsp_error[p]  = rsp_error[p];
    end
    s_awvalid = axil_awvalid;
    s_awready = axil_awready;
    s_wvalid  = axil_wvalid;
    s_wready  = axil_wready;
    s_bvalid  = axil_bvalid;
    s_bready  = axil_bready;
    s_bresp   = axil_bresp;
    s_arvalid = axil_arvalid;
    s_arready = axil_arready;
    s_rvalid  = axil_rvalid;
    s_rready  = axil_rready;
    s_rdata   = axil_rdata;
    s_rresp   = axil_rresp;
  endfunction

  function automatic void fail(string message);
    model.fail(cycle, message);
  endfunction

  function automatic logic [19:0] rsp_payload(int p);
    return {s_rsp_tag[p], s_rsp_op[p], s_rsp_won[p], s_rsp_error[p], 1'b0};
  endfunction

  // ---- Port rules during resets ---------------------------------------------
  function automatic void check_reset_ports(longint e, bit core_low, bit cfg_low);
    if (core_low && e > core_first) begin
      for (int p = 0; p < 2; p++) begin
        if (s_req_ready[p] !== 1'b0) fail($sformatf("req%0d_ready is 1 during core reset", p));
        if (s_rsp_valid[p] !== 1'b0) fail($sformatf("rsp%0d_valid is 1 during core reset", p));
      end
      if (s_cfg_edge && e >= core_axi_from) begin
        if (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0) begin
          fail("an AXI4-Lite ready is 1 during core reset");
        end
      end
    end
    if (cfg_low && e > cfg_first) begin
      if (s_awready !== 1'b0 || s_wready !== 1'b0 || s_arready !== 1'b0 ||
          s_bvalid !== 1'b0 || s_rvalid !== 1'b0) begin
        fail("an AXI4-Lite ready or valid is 1 during configuration reset");
      end
      for (int p = 0; p < 2; p++) begin
        if (s_req_ready[p] !== 1'b0) fail($sformatf("req%0d_ready is 1 during configuration reset", p));
        if (e - 1 >= cfg_first + 2 && p_valid && p_req_ready[p] !== 1'b0) begin
          fail($sformatf("req%0d_ready is 1 during configuration reset", p));
        end
      end
    end
  endfunction

  // ---- Commit of one rising edge ---------------------------------------------
  function automatic void commit(longint e);
    bit         core_low;
    bit         cfg_low;
    bit         core_started;
    bit         cfg_started;
    amo_request request;
    longint     latency;

    core_low     = s_core_rst_n === 1'b0;
    cfg_low      = s_cfg_edge && s_cfg_rst_n === 1'b0;
    core_started = 0;
    cfg_started  = 0;

    if (core_low && !core_in_reset) begin
      core_in_reset = 1;
      core_first    = e;
      core_started  = 1;
      // the first cfg_clk edge after the reset can still show readys
      // registered before it
      core_axi_from = e + (s_cfg_edge ? 4 : 3);
    end else if (!core_low && core_in_reset) begin
      core_in_reset = 0;
      core_last     = e - 1;
    end
    if (cfg_low && !cfg_in_reset) begin
      cfg_in_reset = 1;
      cfg_first    = e;
      cfg_started  = 1;
      deliveries_in_cfg_reset = 0;
    end else if (s_cfg_edge && !cfg_low && cfg_in_reset) begin
      cfg_in_reset = 0;
      cfg_last     = e - 2;
    end

    check_reset_ports(e, core_low, cfg_low);

    if (s_cfg_edge) axi_commit(e);

    // requests accepted at this edge
    for (int p = 0; p < 2; p++) begin
      if (s_req_valid[p] === 1'b1 && s_req_ready[p] === 1'b1) begin
        model.accept(p, s_req_vertex[p], s_req_tag[p], s_req_op[p], e, timed_phase);
        presenting[p]       = 0;
        accepted_total[p]++;
        last_accept_edge[p] = e;
      end
    end

    // responses delivered at this edge
    for (int p = 0; p < 2; p++) begin
      if (p_valid && p_rsp_valid[p] === 1'b1 && p_rsp_ready[p] !== 1'b1 && !p_core_low) begin
        if (s_rsp_valid[p] !== 1'b1) begin
          fail($sformatf("rsp%0d_valid fell before the response was taken", p));
        end else if (rsp_payload(p) !== p_rsp_payload[p]) begin
          fail($sformatf("rsp%0d payload changed while the response was held", p));
        end
      end
      if (s_rsp_valid[p] === 1'b1 && !rsp_waiting[p]) begin
        rsp_waiting[p]      = 1;
        first_valid_edge[p] = e;
      end
      if (s_rsp_valid[p] !== 1'b1) rsp_waiting[p] = 0;
      if (s_rsp_valid[p] === 1'b1 && s_rsp_ready[p] === 1'b1) begin
        request = model.deliver(p, s_rsp_tag[p], s_rsp_op[p], s_rsp_won[p], s_rsp_error[p], e);
        rsp_waiting[p] = 0;
        if (cfg_in_reset) deliveries_in_cfg_reset++;
        if (request != null) last_latency[p] = first_valid_edge[p] - request.cycle;
        if (tracing && request != null) trace.push_back('{p, request.tag, request.cycle, e});
        if (request != null && request.timed && !request.conflict) begin
          latency = first_valid_edge[p] - request.cycle;
          timed_checked++;
          if (latency > max_latency) max_latency = int'(latency);
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("port %0d tag %h response after %0d cycles, above %0d",
                           p, request.tag, latency, LATENCY_LIMIT));
          end
        end
      end
    end

    // port hold of a clear
    if (hold_from >= 0 && e > hold_from + CLEAR_GRACE && s_req_ready[0] === 1'b1) begin
      hold_span = int'(e - hold_from);
      holds_timed++;
      hold_from = -1;
    end
    if (core_low || cfg_low) hold_from = -1;

    // reset effects after the edge's own transfers
    if (core_low) begin
      if (core_started) model.core_reset(e);
      else              model.core_reset_held(e);
      rsp_waiting[0] = 0;
      rsp_waiting[1] = 0;
    end
    if (cfg_low && cfg_started) begin
      model.cfg_reset(e);
      axi_abort();
    end

    if (idle_watch) check_idle();

    p_valid    = 1;
    p_core_low = core_low;
    for (int p = 0; p < 2; p++) begin
      p_req_ready[p]   = s_req_ready[p];
      p_rsp_valid[p]   = s_rsp_valid[p];
      p_rsp_ready[p]   = s_rsp_ready[p];
      p_rsp_payload[p] = rsp_payload(p);
    end
    if (s_cfg_edge) begin
      pc_valid   = 1;
      pc_cfg_low = cfg_low;
      pc_bvalid  = s_bvalid;
      pc_bready  = s_bready;
      pc_bresp   = s_bresp;
      pc_rvalid  = s_rvalid;
      pc_rready  = s_rready;
      pc_rdata   = s_rdata;
      pc_rresp   = s_rresp;
    end
  endfunction

  // ---- AXI4-Lite handshakes at one cfg_clk edge -------------------------------
  function automatic void axi_commit(longint e);
    logic [1:0] response;

    if (pc_valid && !pc_cfg_low) begin
      if (pc_bvalid === 1'b1 && pc_bready !== 1'b1 &&
          (s_bvalid !== 1'b1 || s_bresp !== pc_bresp)) begin
        fail("axil_bvalid or axil_bresp changed before the response was taken");
      end
      if (pc_rvalid === 1'b1 && pc_rready !== 1'b1 &&
          (s_rvalid !== 1'b1 || s_rdata !== pc_rdata || s_rresp !== pc_rresp)) begin
        fail("axil_rvalid or its payload changed before the data was taken");
      end
    end

    // write channel
    if (s_bvalid === 1'b1 && !(wr_active && wr_accepted)) begin
      fail("axil_bvalid with no write accepted");
    end
    if (wr_active) begin
      if (s_awvalid === 1'b1 && s_awready === 1'b1) begin
        wr_aw_done   = 1;
        axil_awvalid = 1'b0;
      end
      if (s_wvalid === 1'b1 && s_wready === 1'b1) begin
        wr_w_done   = 1;
        axil_wvalid = 1'b0;
      end
      if (!wr_accepted && wr_aw_done && wr_w_done) begin
        wr_accepted    = 1;
        wr_accept_edge = e;
        wr_expect      = model.write_accepted(wr_addr, wr_data, wr_strb, e);
        if ({wr_addr[11:2], 2'b00} == REG_CONTROL && wr_strb[0] && wr_data[0] && hold_from < 0) begin
          hold_from = e;
        end
      end else if (wr_accepted && s_bvalid === 1'b1) begin
        if (!wr_b_seen) begin
          wr_b_seen = 1;
          model.write_response_seen(wr_addr, e);
        end
        if (s_bready === 1'b1) begin
          response = s_bresp;
          if (response !== wr_expect) begin
            fail($sformatf("write of %h returned response %0d, expected %0d",
                           wr_addr, response, wr_expect));
          end
          wr_active   = 0;
          wr_done     = 1;
          axil_bready = 1'b0;
        end
      end
      if (wr_active && !wr_accepted) begin
        if (wr_order == 1 && wr_aw_done && !wr_w_done && axil_wvalid !== 1'b1) begin
          if (wr_wait > 0) wr_wait--;
          else             axil_wvalid = 1'b1;
        end
        if (wr_order == 2 && wr_w_done && !wr_aw_done && axil_awvalid !== 1'b1) begin
          if (wr_wait > 0) wr_wait--;
          else             axil_awvalid = 1'b1;
        end
      end
      if (wr_active && wr_b_seen && axil_bready !== 1'b1) begin
        if (wr_bdelay > 0) wr_bdelay--;
        else               axil_bready = 1'b1;
      end
    end

    // read channel
    if (s_rvalid === 1'b1 && !(rd_active && rd_ar_done)) begin
      fail("axil_rvalid with no read accepted");
    end
    if (rd_active) begin
      if (!rd_ar_done && s_arvalid === 1'b1 && s_arready === 1'b1) begin
        rd_ar_done   = 1;
        rd_ar_edge   = e;
        axil_arvalid = 1'b0;
      end else if (rd_ar_done && s_rvalid === 1'b1) begin
        rd_r_seen = 1;
        if (s_rready === 1'b1) begin
          rd_data   = s_rdata;
          model.check_read(rd_addr, s_rdata, s_rresp, rd_ar_edge, e);
          rd_active   = 0;
          rd_done     = 1;
          axil_rready = 1'b0;
        end
      end
      if (rd_active && rd_r_seen && axil_rready !== 1'b1) begin
        if (rd_wait > 0) rd_wait--;
        else             axil_rready = 1'b1;
      end
    end
  endfunction

  // The master shares the configuration reset, so it drops what it holds.
  function automatic void axi_abort();
    if (wr_active) begin
      wr_active  = 0;
      wr_done    = 1;
      wr_aborted = 1;
    end
    if (rd_active) begin
      rd_active  = 0;
      rd_done    = 1;
      rd_aborted = 1;
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
  endfunction

  // ---- Idle outputs ----------------------------------------------------------
  function automatic logic [63:0] output_word();
    return {s_req_ready[0], s_req_ready[1], s_rsp_valid[0], s_rsp_valid[1],
            s_rsp_tag[0], s_rsp_tag[1], s_rsp_op[0], s_rsp_op[1], s_rsp_won[0],
            s_rsp_won[1], s_rsp_error[0], s_rsp_error[1], s_awready, s_wready,
            s_bvalid, s_bresp, s_arready, s_rvalid, s_rresp, 10'h0};
  endfunction

  function automatic void check_idle();
    if (!idle_reference_taken) begin
      idle_reference       = output_word();
      idle_reference_taken = 1;
    end else if (output_word() !== idle_reference) begin
      fail($sformatf("an output moved while idle: %h, was %h", output_word(), idle_reference));
      idle_reference = output_word();
    end
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  function automatic void present(int p, logic [31:0] vertex, bit op);
    req_valid[p]  = 1'b1;
    req_vertex[p] = vertex;
    req_op[p]     = op;
    req_tag[p]    = next_tag[p];
    next_tag[p]   = next_tag[p] + 16'd1;
    presenting[p] = 1;
  endfunction

  function automatic void drive_requests();
    stimulus_t item;
    if (load_active) begin
      drive_load();
      return;
    end
    for (int p = 0; p < 2; p++) begin
      if (!presenting[p]) begin
        req_valid[p] = 1'b0;
        if (!hold[p] && stimulus[p].size() > 0) begin
          if (gap_count[p] >= stimulus[p][0].gap) begin
            item         = stimulus[p].pop_front();
            gap_count[p] = 0;
            present(p, item.vertex, item.op);
          end else begin
            gap_count[p]++;
          end
        end
      end
    end
  endfunction

  // The source looks at reqP_ready, which comes from a register, and presents
  // a request only when it will be taken. A word last opened load_reopen or
  // more cycles ago opens a new entry, the oldest first. Otherwise the request
  // merges into the word of sub-bank (cycle + port) mod 4, or a random one.
  // The search loads also skip cycles and let half the due words linger.
  function automatic void drive_load();
    longint t;
    int     word;
    t = cycle + 1 - load_start;
    for (int p = 0; p < 2; p++) begin
      req_valid[p]  = 1'b0;
      presenting[p] = 0;
      if (cycle + 1 < load_end && req_ready[p] === 1'b1) begin
        word = -1;
        for (int w = 0; w < 4; w++) begin
          if (t - load_opened[w] >= load_reopen && (word < 0 || load_opened[w] < load_opened[word])) word = w;
        end
        if ($urandom_range(99, 0) < load_idle) continue;
        if (load_linger && word >= 0 && $urandom_range(1, 0)) word = -1;
        if (word >= 0)        load_opened[word] = t;
        else if (load_random) word = $urandom_range(3, 0);
        else                  word = int'((t + p) % 4);
        present(p, vertex_of(load_word[word], $urandom_range(63, 0)), OP_TEST_SET);
      end
    end
  endfunction

  function automatic void drive_responses();
    for (int p = 0; p < 2; p++) begin
      case (rsp_mode[p])
        READY_ALWAYS: rsp_ready[p] = 1'b1;
        READY_NEVER:  rsp_ready[p] = 1'b0;
        default:      rsp_ready[p] = $urandom_range(99, 0) < rsp_percent[p];
      endcase
      if (!checking) rsp_ready[p] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  function automatic void step();
    if (s_taken && checking) begin
      if (s_edge != cycle) fail($sformatf("bench: sample for edge %0d committed at %0d", s_edge, cycle));
      commit(cycle);
    end
    s_taken = 0;
    model.snapshot(cycle);
    drive_requests();
    drive_responses();
  endfunction

  // The step runs in one process, so the test code resumes after it at
  // every falling edge.
  event step_done;

  always @(negedge core_clk) begin
    step();
    if (model != null && model.errors >= 100) finish_run();
    ->step_done;
  end

  task automatic tick();
    @(step_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(step_done);
  endtask

  // Returns at a falling edge whose following rising edge is a cfg_clk edge.
  task automatic align_cfg();
    tick();
    if (cfg_clk !== 1'b0) tick();
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  function automatic void push(int p, logic [31:0] vertex, bit op, int gap = 0);
    stimulus_t item;
    item.vertex = vertex;
    item.op     = op;
    item.gap    = gap;
    stimulus[p].push_back(item);
  endfunction

  // Bits set by a checked phase are asked again by test_taken, and none of
  // those requests may win, so a bit written to the wrong place shows.
  logic [31:0] taken[$];

  function automatic void push_taken(int p, logic [31:0] vertex, bit op, int gap = 0);
    push(p, vertex, op, gap);
    taken.push_back(vertex);
  endfunction

  function automatic logic [31:0] vertex_of(int unsigned word, int unsigned position);
    return base + ((word << 6) | (position & 63));
  endfunction

  function automatic bit random_op(int set_percent);
    return $urandom_range(99, 0) < set_percent ? OP_SET : OP_TEST_SET;
  endfunction

  function automatic void push_random(int p, int count, int unsigned span, int set_percent,
                                      int max_gap = 0);
    for (int i = 0; i < count; i++) begin
      push(p, base + $urandom_range(span - 1, 0), random_op(set_percent),
           max_gap > 0 ? $urandom_range(max_gap, 0) : 0);
    end
  endfunction

  function automatic int unsigned random_word_of_slice(int unsigned slice);
    return word_at(slice, $urandom_range(3, 0), $urandom_range(255, 0));
  endfunction

  function automatic bit traffic_idle();
    return stimulus[0].size() == 0 && stimulus[1].size() == 0 && !presenting[0] &&
           !presenting[1] && model.outstanding_total() == 0;
  endfunction

  function automatic void stop_traffic();
    stimulus[0].delete();
    stimulus[1].delete();
  endfunction

  function automatic delivery_t traced(int p, logic [15:0] tag);
    delivery_t found;
    found = '{p, tag, -1, -1};
    foreach (trace[i]) begin
      if (trace[i].port == p && trace[i].tag == tag) found = trace[i];
    end
    return found;
  endfunction

  // Blocking helpers hand their loops to server processes, so that each
  // loop is compiled once rather than at every call.
  event drain_go;
  event drain_finished;

  task automatic drain();
    ->drain_go;
    @(drain_finished);
  endtask

  always begin
    longint deadline;
    @(drain_go);
    deadline = cycle + 5000;
    while (!traffic_idle() && cycle < deadline) @(step_done);
    if (!traffic_idle()) begin
      fail($sformatf("traffic did not drain: %0d and %0d queued, %0d responses outstanding",
                     stimulus[0].size(), stimulus[1].size(), model.outstanding_total()));
    end
    repeat (4) @(step_done);
    ->drain_finished;
  end

  task automatic settle();
    drain();
    model.check_quiescent(cycle);
  endtask

  // A set of fresh bits taken once by test-and-set, so each must win.
  task automatic claim_bits(ref int unsigned bits[$], input int count);
    int unsigned offset;
    bits.delete();
    for (int i = 0; i < count; i++) begin
      offset = $urandom_range(SPAN - 1, 0);
      bits.push_back(offset);
      push(i % 2, base + offset, OP_TEST_SET);
    end
    settle();
  endtask

  task automatic claim_again(const ref int unsigned bits[$]);
    foreach (bits[i]) push(i % 2, base + bits[i], OP_TEST_SET);
    settle();
  endtask

  task automatic test_taken();
    foreach (taken[i]) push(1 - i % 2, taken[i], OP_TEST_SET);
    taken.delete();
    settle();
  endtask

  // ==========================================================================
  // AXI4-Lite tasks
  // ==========================================================================
  function automatic void axi_write_start(logic [11:0] address, logic [31:0] data,
                                          logic [3:0] strobe = 4'hF, int order = 0,
                                          int skew = 0, int bdelay = 0);
    if (wr_active) fail("bench: write started while one is in progress");
    wr_active    = 1;
    wr_addr      = address;
    wr_data      = data;
    wr_strb      = strobe;
    wr_order     = order;
    wr_wait      = skew;
    wr_bdelay    = bdelay;
    wr_aw_done   = 0;
    wr_w_done    = 0;
    wr_accepted  = 0;
    wr_b_seen    = 0;
    wr_done      = 0;
    wr_aborted   = 0;
    axil_awaddr  = address;
    axil_wdata   = data;
    axil_wstrb   = strobe;
    axil_awvalid = order != 2;
    axil_wvalid  = order != 1;
    axil_bready  = bdelay == 0;
  endfunction

  function automatic void axi_read_start(logic [11:0] address, int rdelay = 0);
    if (rd_active) fail("bench: read started while one is in progress");
    rd_active    = 1;
    rd_addr      = address;
    rd_wait      = rdelay;
    rd_ar_done   = 0;
    rd_r_seen    = 0;
    rd_done      = 0;
    rd_aborted   = 0;
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    axil_rready  = rdelay == 0;
  endfunction

  event write_wait_go;
  event write_wait_finished;
  event read_wait_go;
  event read_wait_finished;

  task automatic axi_wait_write();
    ->write_wait_go;
    @(write_wait_finished);
  endtask

  task automatic axi_wait_read();
    ->read_wait_go;
    @(read_wait_finished);
  endtask

  always begin
    longint deadline;
    @(write_wait_go);
    deadline = cycle + 400;
    while (!wr_done && cycle < deadline) @(step_done);
    if (!wr_done) begin
      fail($sformatf("write of %h did not complete", wr_addr));
      axi_abort();
    end
    ->write_wait_finished;
  end

  always begin
    longint deadline;
    @(read_wait_go);
    deadline = cycle + 400;
    while (!rd_done && cycle < deadline) @(step_done);
    if (!rd_done) begin
      fail($sformatf("read of %h did not complete", rd_addr));
      axi_abort();
    end
    ->read_wait_finished;
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int order = 0, int skew = 0, int bdelay = 0);
    axi_write_start(address, data, strobe, order, skew, bdelay);
    axi_wait_write();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input int rdelay = 0);
    axi_read_start(address, rdelay);
    axi_wait_read();
    data = rd_data;
  endtask

  task automatic set_base(logic [31:0] value);
    axi_write(REG_SEG_BASE, value);
    base = value;
  endtask

  task automatic poll_clear(int limit = 5000);
    logic [31:0] status;
    longint      deadline;
    deadline = cycle + limit;
    status   = 32'h1;
    while (status[0] === 1'b1 && cycle < deadline) begin
      axi_read(REG_STATUS, status);
    end
    if (status[0] !== 1'b0) fail("the clear did not complete");
  endtask

  task automatic bitmap_clear();
    logic [31:0] status;
    axi_write(REG_CONTROL, 32'h1);
    axi_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail("STATUS is not busy right after a clear was written");
    poll_clear();
  endtask

  // Counters are exact once every response has been delivered.
  task automatic check_counters();
    logic [31:0] word_count;
    logic [31:0] merge_count;
    logic [31:0] value;
    axi_read(REG_REQ0, value);
    axi_read(REG_REQ1, value);
    axi_read(REG_WON, value);
    axi_read(REG_ERROR, value);
    axi_read(REG_WORD, word_count);
    axi_read(REG_MERGE, merge_count);
    model.check_word_merge(word_count, merge_count, cycle);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Asserts the chosen resets now and releases each after the given number
  // of sampling edges. Returns at the falling edge of the release.
  task automatic pulse_resets(bit core, bit cfg, int core_edges, int cfg_edges);
    int core_count;
    int cfg_count;
    core_count = 0;
    cfg_count  = 0;
    if (core) core_rst_n = 1'b0;
    if (cfg)  cfg_rst_n  = 1'b0;
    while (core_rst_n === 1'b0 || cfg_rst_n === 1'b0) begin
      tick();
      if (core_rst_n === 1'b0) begin
        core_count++;
        if (core_count >= core_edges) begin
          core_rst_n = 1'b1;
          core_last  = cycle;
        end
      end
      if (cfg_rst_n === 1'b0 && cfg_clk === 1'b1) begin
        cfg_count++;
        if (cfg_count >= cfg_edges) begin
          cfg_rst_n = 1'b1;
          cfg_last  = cycle;
        end
      end
    end
  endtask

  task automatic core_reset_pulse(int edges = 8);
    pulse_resets(1, 0, edges, 0);
  endtask

  task automatic cfg_reset_pulse(int edges = 4);
    pulse_resets(0, 1, 0, edges);
  endtask

  // The first transfer after a reset must be taken once the hold-off of at
  // most 8 core cycles is over.
  task automatic expect_accept_by(int p, longint count_before, longint deadline);
    while (accepted_total[p] == count_before && cycle <= deadline + 2) tick();
    if (accepted_total[p] == count_before || last_accept_edge[p] > deadline) begin
      fail($sformatf("port %0d took its first request after the reset at cycle %0d, deadline %0d",
                     p, accepted_total[p] == count_before ? cycle : last_accept_edge[p], deadline));
    end
  endtask

  task automatic expect_write_taken_by(longint deadline);
    while (!wr_accepted && !wr_done && cycle <= deadline + 2) tick();
    if (!wr_accepted || wr_accept_edge > deadline) begin
      fail($sformatf("write of %h after the reset not accepted by cycle %0d", wr_addr, deadline));
    end
  endtask

  task automatic expect_read_taken_by(longint deadline);
    while (!rd_ar_done && !rd_done && cycle <= deadline + 2) tick();
    if (!rd_ar_done || rd_ar_edge > deadline) begin
      fail($sformatf("read of %h after the reset not accepted by cycle %0d", rd_addr, deadline));
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    wait_cycles(2);
    checking = 1;
    wait_cycles(16);
    $asserton;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    wait_cycles(12);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int     warm;
    int     window;
    longint start_count;
    real    start_ns;
    real    rate;

    warm   = 1000;
    window = 4000;
    set_base($urandom);
    for (int p = 0; p < 2; p++) push_random(p, warm + window + 300, SPAN, 12);

    wait_cycles(warm);
    start_count = accepted_total[0] + accepted_total[1];
    start_ns    = $realtime;
    wait_cycles(window);
    rate = real'(accepted_total[0] + accepted_total[1] - start_count) / real'(window);
    $display("FIGURE requests_per_cycle %0.4f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (rate < 1.99) fail($sformatf("sustained rate %0.4f requests per cycle, below 2", rate));

    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================
  task automatic run_idle();
    real start_ns;
    wait_cycles(64);
    start_ns             = $realtime;
    idle_reference_taken = 0;
    idle_watch           = 1;
    wait_cycles(4000);
    idle_watch           = 0;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    push(0, base + $urandom_range(SPAN - 1, 0), OP_TEST_SET);
    push(1, base + $urandom_range(SPAN - 1, 0), OP_TEST_SET);
    settle();
  endtask

  // ==========================================================================
  // Run: collisions
  // ==========================================================================
  // Three cycles of distinct words keep a sub-bank busy while two entries of
  // one word close behind them, each with a test-and-set of one bit from
  // both ports. The two then take the grants of one pair, so the second
  // reads the word before the first has written it and needs the forwarded
  // word. A second bit in the first entry only must survive that write.
  task automatic entries_granted_in_pair(int slice, int bank);
    int unsigned address;
    int unsigned word;
    int unsigned position;
    int unsigned extra;
    logic [15:0] first_tag;
    delivery_t   first;
    delivery_t   second;
    logic [31:0] word_count;
    logic [31:0] merge_count;

    axi_write(REG_CONTROL, 32'h2);
    address  = $urandom_range(248, 0);
    word     = word_at(slice, bank, address + 6);
    position = $urandom_range(63, 0);
    extra    = (position + 1 + $urandom_range(61, 0)) % 64;
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 2; p++) begin
        push(p, vertex_of(word_at(slice, bank, address + 2 * i + p), $urandom_range(63, 0)), random_op(25));
      end
    end
    first_tag = next_tag[1] + 3;
    push(0, vertex_of(word, position), OP_TEST_SET);
    push(0, vertex_of(word, extra), OP_TEST_SET);
    push(0, vertex_of(word, position), OP_TEST_SET, 5);
    push(1, vertex_of(word, position), OP_TEST_SET);
    push(1, vertex_of(word, position), OP_TEST_SET, 6);
    trace.delete();
    tracing = 1;
    settle();
    tracing = 0;

    // two entries for the word
    axi_read(REG_WORD, word_count);
    axi_read(REG_MERGE, merge_count);
    model.check_word_merge(word_count, merge_count, cycle);
    if (word_count != 8) begin
      fail($sformatf("slice %0d bank %0d: %0d read-modify-writes, expected 6 for the busy words and 2 for the pair",
                     slice, bank, word_count));
    end

    // A response follows its grant by a fixed time on a port with nothing
    // else waiting, so port 1, with one slot in each entry, shows the gap
    // between the grants.
    first  = traced(1, first_tag);
    second = traced(1, first_tag + 16'd1);
    if (first.delivered < 0 || second.delivered - first.delivered != 1) begin
      fail($sformatf("slice %0d bank %0d: the two entries answered %0d cycles apart, expected 1",
                     slice, bank, second.delivered - first.delivered));
    end
    if (first.delivered - second.accepted < NOMINAL_LATENCY) begin
      fail($sformatf("slice %0d bank %0d: the first entry answered %0d cycles after the second was accepted, so it did not wait for it",
                     slice, bank, first.delivered - second.accepted));
    end

    push(1, vertex_of(word, extra), OP_TEST_SET);
    push(0, vertex_of(word, position), OP_TEST_SET);
    settle();
  endtask

  task automatic run_collisions();
    int unsigned offset;
    int unsigned word;
    int unsigned words[$];
    int unsigned partner[8];
    int unsigned position[8];
    int unsigned fresh;
    logic [31:0] merge_count;
    logic [31:0] word_count;
    logic [31:0] value;

    set_base(32'h0000_4000);

    // consecutive grants on one word
    for (int s = 0; s < 4; s++) entries_granted_in_pair(s, (s + 1) % 4);

    // same bit from one port
    for (int n = 0; n < 4; n++) begin
      offset = $urandom_range(SPAN - 1, 0);
      for (int i = 0; i < 6; i++) push(n % 2, base + offset, OP_TEST_SET);
    end
    settle();

    // same bit from both ports at several skews
    for (int skew = -3; skew <= 4; skew++) begin
      offset = $urandom_range(SPAN - 1, 0);
      for (int i = 0; i < 3; i++) begin
        push(0, base + offset, OP_TEST_SET, i == 0 && skew > 0 ? skew : 0);
        push(1, base + offset, OP_TEST_SET, i == 0 && skew < 0 ? -skew : 0);
      end
      settle();
    end

    // set ahead of test-and-set
    offset = $urandom_range(SPAN - 1, 0);
    push(0, base + offset, OP_SET);
    push(0, base + offset, OP_TEST_SET);
    push(0, base + offset, OP_TEST_SET);
    offset = $urandom_range(SPAN - 1, 0);
    push(0, base + offset, OP_SET);
    push(1, base + offset, OP_TEST_SET);
    push(1, base + offset, OP_TEST_SET);
    settle();
    offset = $urandom_range(SPAN - 1, 0);
    push(0, base + offset, OP_SET);
    settle();
    push(1, base + offset, OP_TEST_SET);
    push(0, base + offset, OP_TEST_SET);
    settle();

    // full merge group and beyond on one word
    axi_write(REG_CONTROL, 32'h2);
    word = $urandom_range(WORDS - 1, 0);
    for (int i = 0; i < 10; i++) begin
      push(0, vertex_of(word, i), OP_TEST_SET);
      push(1, vertex_of(word, 10 + i), OP_TEST_SET);
    end
    for (int i = 0; i < 12; i++) push(0, vertex_of(word, 20 + i % 8), OP_TEST_SET);
    for (int i = 0; i < 12; i++) push(1, vertex_of(word, 24 + i % 8), OP_TEST_SET);
    settle();
    axi_read(REG_MERGE, merge_count);
    axi_read(REG_WORD, word_count);
    model.check_word_merge(word_count, merge_count, cycle);
    if (merge_count == 0) fail("back-to-back requests to one word were never merged");

    // full merge groups on every sub-bank, fresh bits in every slot
    for (int round = 0; round < 3; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int bank = 0; bank < 4; bank++) begin
          word = word_at(slice, bank, $urandom_range(255, 0));
          for (int i = 0; i < 12; i++) begin
            push(i % 2, vertex_of(word, (round * 12 + i) % 64), random_op(25));
          end
        end
      end
    end
    settle();

    // Repeated bits in every slot pair of a full merge group. The seven
    // pairings of eight slots pair each slot with every other once, and
    // both ports send to the word for four cycles, port 0 first.
    for (int pairing = 0; pairing < 7; pairing++) begin
      for (int bank_index = 0; bank_index < 16; bank_index++) begin
        partner[pairing] = 7;
        partner[7]       = pairing;
        for (int k = 1; k < 4; k++) begin
          partner[(pairing + k) % 7]     = (pairing + 7 - k) % 7;
          partner[(pairing + 7 - k) % 7] = (pairing + k) % 7;
        end
        word  = word_at(bank_index / 4, bank_index % 4, 64 + pairing);
        fresh = $urandom_range(63, 0);
        for (int slot = 0; slot < 8; slot++) begin
          if (partner[slot] > slot) begin
            position[slot] = fresh;
            fresh          = (fresh + 1 + $urandom_range(6, 0)) % 64;
          end else begin
            position[slot] = position[partner[slot]];
          end
        end
        for (int slot = 0; slot < 8; slot++) push(slot % 2, vertex_of(word, position[slot]), OP_TEST_SET);
      end
    end
    settle();

    // many words of one slice fill its window
    words.delete();
    for (int i = 0; i < 40; i++) begin
      do word = random_word_of_slice(2); while (word inside {words});
      words.push_back(word);
    end
    for (int i = 0; i < 20; i++) begin
      push(0, vertex_of(words[i], $urandom_range(63, 0)), OP_TEST_SET);
      push(1, vertex_of(words[20 + i], $urandom_range(63, 0)), OP_TEST_SET);
    end
    offset = (words[0] << 6) | 6'd17;
    push(0, base + offset, OP_TEST_SET);
    push(1, base + offset, OP_TEST_SET);
    settle();

    // window length changes while entries are open
    words.delete();
    for (int i = 0; i < 4; i++) words.push_back($urandom_range(WORDS - 1, 0));
    for (int i = 0; i < 700; i++) begin
      push(0, vertex_of(words[$urandom_range(3, 0)], $urandom_range(63, 0)), random_op(10));
      push(1, vertex_of(words[$urandom_range(3, 0)], $urandom_range(63, 0)), random_op(10));
    end
    wait_cycles(60);
    axi_write(REG_WINDOW, 32'h0);
    wait_cycles(100);
    axi_write(REG_WINDOW, 32'h2);
    wait_cycles(100);
    axi_write(REG_WINDOW, 32'h1);
    wait_cycles(100);
    axi_write(REG_WINDOW, 32'h3);
    settle();
    axi_read(REG_WINDOW, value);
    check_counters();
  endtask

  // ==========================================================================
  // Run: axil
  // ==========================================================================
  task automatic run_axil();
    logic [31:0] value;
    logic [31:0] prior;
    logic [11:0] unmapped[$];

    // identity, aliases and defaults
    axi_read(REG_ID, value);
    axi_read(12'h001, value);
    axi_read(12'h003, value);
    axi_read(REG_CONTROL, value);
    axi_read(REG_STATUS, value);
    axi_read(REG_SEG_BASE, value);
    axi_read(REG_WINDOW, value);
    if (value[1:0] !== 2'd3) fail($sformatf("WINDOW default %h", value));

    // strobes
    axi_write(REG_SEG_BASE, 32'hA5A5_1234);
    axi_read(REG_SEG_BASE, value);
    for (int i = 0; i < 16; i++) begin
      axi_write(REG_SEG_BASE, $urandom, 4'(i));
      axi_read(REG_SEG_BASE, value);
    end
    axi_write(REG_WINDOW, 32'h0);
    axi_read(REG_WINDOW, value);
    axi_write(REG_WINDOW, 32'hFFFF_FFFE, 4'b1110);
    axi_read(REG_WINDOW, value);
    axi_write(REG_WINDOW, 32'h2, 4'b0001);
    axi_read(REG_WINDOW, value);
    axi_write(REG_WINDOW, 32'h3);
    set_base(32'h0);

    // address and data in either order, and response back-pressure
    axi_write(REG_SEG_BASE, 32'h0001_0000, 4'hF, 1, 3);
    axi_read(REG_SEG_BASE, value);
    axi_write(REG_SEG_BASE, 32'h0002_0000, 4'hF, 2, 3);
    axi_read(REG_SEG_BASE, value);
    axi_write(REG_SEG_BASE, 32'h0003_0000, 4'hF, 1, 0);
    axi_write(REG_SEG_BASE, 32'h0004_0000, 4'hF, 2, 0);
    axi_write(REG_SEG_BASE, 32'h0005_0000, 4'hF, 0, 0, 6);
    axi_read(REG_SEG_BASE, value, 6);
    axi_read(REG_ID, value, 3);
    set_base(32'h0005_0000);

    // a read and a write in progress together
    axi_write_start(REG_WINDOW, 32'h1, 4'hF, 0, 0, 2);
    axi_read_start(REG_ID, 2);
    axi_wait_write();
    axi_wait_read();
    axi_write_start(REG_WINDOW, 32'h3);
    axi_read_start(REG_SEG_BASE);
    axi_wait_write();
    axi_wait_read();

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) axi_read(unmapped[i], value);
    foreach (unmapped[i]) axi_write(unmapped[i], 32'hFFFF_FFFF);
    axi_read(REG_SEG_BASE, value);
    axi_read(REG_WINDOW, value);

    // exact counters from a known stream
    axi_write(REG_CONTROL, 32'h2);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 37 + 11 * p; i++) begin
        if (i % 5 == 3) push(p, base - 1 - $urandom_range(1000, 0), OP_TEST_SET);
        else            push(p, base + $urandom_range(SPAN - 1, 0), random_op(20), $urandom_range(2, 0));
      end
    end
    settle();
    check_counters();
    axi_read(REG_STALL, value);

    // read-only registers ignore writes
    axi_read(REG_REQ0, prior);
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'h1);
    axi_write(REG_REQ0, 32'h0);
    axi_write(REG_WON, 32'h0);
    axi_write(REG_MERGE, 32'hFFFF);
    axi_read(REG_ID, value);
    axi_read(REG_STATUS, value);
    axi_read(REG_REQ0, value);
    if (value !== prior) fail("a write to REQ0_COUNT changed it");
    check_counters();

    // CONTROL bits need byte 0
    axi_write(REG_CONTROL, 32'h3, 4'b1110);
    axi_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail("CONTROL.CLEAR taken without byte 0 strobed");
    check_counters();

    // counter reset
    axi_write(REG_CONTROL, 32'h2);
    wait_cycles(8);
    check_counters();
    axi_read(REG_REQ0, value);
    if (value !== 32'h0) fail("REQ0_COUNT not 0 after COUNT_RESET");
    axi_read(REG_STALL, value);
    if (value !== 32'h0) fail("STALL_COUNT not 0 after COUNT_RESET with no traffic");
    axi_read(REG_WORD, value);
    if (value !== 32'h0) fail("WORD_COUNT not 0 after COUNT_RESET");

    // counters read while traffic runs
    for (int p = 0; p < 2; p++) push_random(p, 400, SPAN, 20);
    for (int i = 0; i < 12; i++) begin
      axi_read(REG_REQ0 + 12'(4 * (i % 4)), value, i % 3);
    end
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: clear
  // ==========================================================================
  task automatic run_clear();
    int unsigned bits[$];
    int unsigned words[$];
    logic [31:0] value;

    set_base(32'h0001_0000);

    // clear after idle
    claim_bits(bits, 256);
    wait_cycles(200);
    bitmap_clear();
    claim_again(bits);

    // Bits 1 to 63 of these words are set before the clear and bit 0 is
    // written while it starts. The sweep begins at address 0, so a
    // read-modify-write still in flight there would write bits 1 to 63 back.
    words.delete();
    for (int slice = 0; slice < 4; slice++) begin
      for (int bank = 0; bank < 4; bank++) words.push_back(word_at(slice, bank, 0));
    end
    foreach (words[i]) begin
      for (int position = 1; position < 64; position++) push(position % 2, vertex_of(words[i], position), OP_TEST_SET);
    end
    settle();
    for (int i = 0; i < 400; i++) begin
      push(0, vertex_of(words[i % 16], 0), OP_SET);
      push(1, vertex_of(words[(i + 8) % 16], 0), OP_SET);
    end
    wait_cycles(100);
    axi_write(REG_CONTROL, 32'h1);
    poll_clear();
    stop_traffic();
    drain();
    foreach (words[i]) begin
      for (int position = 1; position < 64; position++) push(1 - position % 2, vertex_of(words[i], position), OP_TEST_SET);
    end
    settle();

    // clear against traffic
    for (int p = 0; p < 2; p++) push_random(p, 900, 8192, 15);
    wait_cycles(300);
    axi_write(REG_CONTROL, 32'h1);
    poll_clear();
    settle();

    // back-to-back clears
    claim_bits(bits, 64);
    axi_write(REG_CONTROL, 32'h2);
    axi_write(REG_CONTROL, 32'h1);
    axi_write(REG_CONTROL, 32'h1);
    axi_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail("STATUS is not busy during a clear");
    poll_clear();
    axi_write(REG_CONTROL, 32'h1);
    poll_clear();
    axi_read(REG_WORD, value);
    if (value !== 32'h0) fail($sformatf("WORD_COUNT %0d after clears alone", value));
    claim_again(bits);

    // every bit reads 0 after a clear with both ops mixed in
    for (int p = 0; p < 2; p++) push_random(p, 500, SPAN, 30);
    settle();
    bitmap_clear();
    claim_again(bits);
    check_counters();
  endtask

  // ==========================================================================
  // Run: range
  // ==========================================================================
  task automatic run_range();
    logic [31:0] vertex;
    logic [31:0] far[$];

    // out-of-range requests interleaved with in-range ones, responses held back
    set_base(32'h0100_0017);
    axi_write(REG_CONTROL, 32'h2);
    rsp_mode[0] = READY_RANDOM;
    rsp_mode[1] = READY_RANDOM;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 300; i++) begin
        case ($urandom_range(7, 0))
          0:       vertex = base + SPAN;
          1:       vertex = base + SPAN - 1;
          2:       vertex = base + SPAN + $urandom_range(32'h00FF_FFFF, 0);
          3:       vertex = base - 1 - $urandom_range(32'h00FF_FFFF, 0);
          4:       vertex = $urandom_range(1, 0) ? 32'h0 : 32'hFFFF_FFFF;
          default: vertex = base + $urandom_range(SPAN - 1, 0);
        endcase
        push(p, vertex, random_op(25), $urandom_range(1, 0));
      end
    end
    settle();
    rsp_mode[0] = READY_ALWAYS;
    rsp_mode[1] = READY_ALWAYS;
    check_counters();

    // subtraction wraps past zero
    set_base(32'hFFFF_F005);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 300; i++) begin
        if (i % 4 == 0) vertex = base + SPAN + $urandom_range(32'h000F_FFFF, 0);
        else            vertex = base + $urandom_range(SPAN - 1, 0);
        push(p, vertex, random_op(25));
      end
    end
    settle();

    // an out-of-range request changes no bit
    bitmap_clear();
    set_base(32'h0200_0000);
    far.delete();
    for (int i = 0; i < 64; i++) far.push_back(32'h0300_0000 + 32'(i * 97));
    foreach (far[i]) push(i % 2, far[i], OP_TEST_SET);
    settle();
    set_base(32'h0300_0000);
    foreach (far[i]) push(1 - i % 2, far[i], OP_TEST_SET);
    settle();

    // base written while requests flow
    set_base(32'h0500_0000);
    for (int p = 0; p < 2; p++) push_random(p, 600, SPAN + SPAN / 2, 20);
    wait_cycles(200);
    axi_write(REG_SEG_BASE, 32'h0502_0000);
    base = 32'h0502_0000;
    wait_cycles(100);
    axi_write(REG_SEG_BASE, 32'h0500_0000, 4'b0100);
    base = 32'h0500_0000;
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  task automatic clear_with_reset(int delay, bit with_traffic);
    int unsigned bits[$];
    logic [31:0] status;
    claim_bits(bits, 32);
    if (with_traffic) for (int p = 0; p < 2; p++) push_random(p, 60, SPAN, 20);
    if (with_traffic) wait_cycles(20);
    axi_write_start(REG_CONTROL, 32'h1);
    while (!wr_accepted && !wr_done) tick();
    wait_cycles(delay);
    core_reset_pulse(8 + delay % 3);
    wait_cycles(10);
    axi_wait_write();
    axi_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS idle right after a core reset %0d cycles into a clear", delay));
    poll_clear();
    stop_traffic();
    drain();
    claim_again(bits);
  endtask

  // A request accepted with a clear write reaches the slice after it has
  // stopped its intake, so it waits in a lane buffer until the clear ends.
  // A core reset drops it, and the credit that it holds must come back. Six
  // rounds on one slice would spend every credit of a lane, so traffic to
  // the slice follows each round.
  task automatic reset_behind_clear(int slice);
    for (int round = 0; round < 6; round++) begin
      align_cfg();
      axi_write_start(REG_CONTROL, 32'h1);
      present(0, vertex_of(random_word_of_slice(slice), $urandom_range(63, 0)), OP_TEST_SET);
      present(1, vertex_of(random_word_of_slice(slice), $urandom_range(63, 0)), OP_TEST_SET);
      wait_cycles(20);
      core_reset_pulse(8);
      axi_wait_write();
      poll_clear();
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 2; i++) push(p, vertex_of(random_word_of_slice(slice), $urandom_range(63, 0)), OP_TEST_SET);
      end
      settle();
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    longint      prior[2];
    longint      start_edge;
    int          duration;

    set_base(32'h0A00_0040);
    axi_write(REG_WINDOW, 32'h1);

    // mid-traffic, with both ports presenting through the reset
    for (int p = 0; p < 2; p++) push_random(p, 1500, SPAN, 15);
    wait_cycles(300);
    core_reset_pulse(10);
    prior[0] = accepted_total[0];
    prior[1] = accepted_total[1];
    expect_accept_by(0, prior[0], core_last + 9);
    expect_accept_by(1, prior[1], core_last + 9);
    wait_cycles(200);
    stop_traffic();
    settle();
    axi_read(REG_SEG_BASE, value);
    axi_read(REG_WINDOW, value);
    check_counters();

    // a request in the first cycle after the reset
    for (int p = 0; p < 2; p++) push_random(p, 400, SPAN, 15);
    wait_cycles(150);
    hold[0] = 1;
    hold[1] = 1;
    while (presenting[0] || presenting[1]) tick();
    tick();
    core_reset_pulse(8);
    prior[0] = accepted_total[0];
    prior[1] = accepted_total[1];
    present(0, base + $urandom_range(SPAN - 1, 0), OP_TEST_SET);
    present(1, base + $urandom_range(SPAN - 1, 0), OP_TEST_SET);
    hold[0] = 0;
    hold[1] = 0;
    expect_accept_by(0, prior[0], core_last + 9);
    expect_accept_by(1, prior[1], core_last + 9);
    settle();
    check_counters();

    // responses held back when the reset arrives
    rsp_mode[0] = READY_RANDOM;
    rsp_mode[1] = READY_RANDOM;
    for (int p = 0; p < 2; p++) push_random(p, 500, SPAN, 15);
    wait_cycles(120);
    core_reset_pulse(9);
    wait_cycles(100);
    rsp_mode[0] = READY_ALWAYS;
    rsp_mode[1] = READY_ALWAYS;
    settle();

    // a reset in each phase of a clear
    axi_write(REG_CONTROL, 32'h1);
    start_edge = wr_accept_edge;
    poll_clear();
    duration = int'(cycle - start_edge);
    clear_with_reset(0, 0);
    clear_with_reset(3, 1);
    clear_with_reset(duration / 4, 0);
    clear_with_reset(duration / 2, 0);
    clear_with_reset(duration * 3 / 4, 0);
    clear_with_reset(duration > 40 ? duration - 30 : 10, 0);
    reset_behind_clear(1);

    // a response already valid stays valid through the reset
    axi_write_start(REG_SEG_BASE, 32'h0A10_0000, 4'hF, 0, 0, 24);
    axi_read_start(REG_ID, 24);
    while (!wr_b_seen || !rd_r_seen) tick();
    core_reset_pulse(10);
    axi_wait_write();
    axi_wait_read();
    base = 32'h0A10_0000;
    axi_read(REG_SEG_BASE, value);

    // transfers presented during the reset wait for its end
    core_rst_n = 1'b0;
    wait_cycles(3);
    axi_write_start(REG_SEG_BASE, 32'h0A20_0000);
    axi_read_start(REG_REQ1);
    wait_cycles(6);
    core_rst_n = 1'b1;
    core_last  = cycle;
    expect_write_taken_by(core_last + 10);
    expect_read_taken_by(core_last + 10);
    axi_wait_write();
    axi_wait_read();
    base = 32'h0A20_0000;

    // transfers in the first cycle after the reset
    core_reset_pulse(8);
    axi_write_start(REG_WINDOW, 32'h2);
    axi_read_start(REG_SEG_BASE);
    expect_write_taken_by(core_last + 10);
    expect_read_taken_by(core_last + 10);
    axi_wait_write();
    axi_wait_read();
    axi_read(REG_WINDOW, value);

    for (int p = 0; p < 2; p++) push_random(p, 200, SPAN, 15);
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: cfg_reset
  // ==========================================================================
  // A clear cancelled in its last cycles leaves the last words of each
  // sub-bank set, so bits there and elsewhere are taken before it, and the
  // next clear must free every one of them.
  task automatic take_late_bits(ref int unsigned bits[$]);
    bits.delete();
    for (int s = 0; s < 4; s++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bits.push_back((word_at(s, bank, 255) << 6) | $urandom_range(63, 0));
        bits.push_back((word_at(s, bank, 254) << 6) | $urandom_range(63, 0));
        bits.push_back((word_at(s, bank, $urandom_range(253, 0)) << 6) | $urandom_range(63, 0));
      end
    end
    foreach (bits[i]) push(i % 2, base + bits[i], OP_TEST_SET);
    settle();
  endtask

  task automatic cancel_late_clear(int offset);
    int unsigned bits[$];
    longint      start_edge;

    take_late_bits(bits);
    align_cfg();
    axi_write_start(REG_CONTROL, 32'h1);
    while (!wr_accepted && !wr_done) tick();
    start_edge = wr_accept_edge;
    while (cycle + 1 < start_edge + offset || cfg_clk !== 1'b0) tick();
    cfg_reset_pulse(4);
    base = 32'h0;
    wait_cycles(20);

    bitmap_clear();
    claim_again(bits);
  endtask

  // The reset starts a few cycles before the point at which the last full
  // clear released the ports, so it meets the clear after its sweep while
  // the slices report done. A new clear follows in the first cycle after the
  // reset, and a done left over from the cancelled one must not end it, so
  // it must hold the ports for a full sweep.
  task automatic clear_after_done_reset();
    int unsigned bits[$];
    int          offset;
    int          timed;
    longint      start_edge;
    longint      deadline;

    offset = (hold_span - 6) & ~1;
    if (offset < SWEEP_CYCLES) begin
      fail($sformatf("the last clear held the ports for %0d cycles, too few to place a reset after its sweep",
                     hold_span));
    end
    take_late_bits(bits);

    align_cfg();
    axi_write_start(REG_CONTROL, 32'h1);
    while (!wr_accepted && !wr_done) tick();
    start_edge = wr_accept_edge;
    timed      = holds_timed;
    while (cycle + 1 < start_edge + offset || cfg_clk !== 1'b0) tick();
    cfg_reset_pulse(4);
    base = 32'h0;
    if (holds_timed != timed) fail("the configuration reset came after the clear had released the ports");

    axi_write_start(REG_CONTROL, 32'h1);
    expect_write_taken_by(cfg_last + 10);
    axi_wait_write();
    timed = holds_timed;
    poll_clear();
    deadline = cycle + 100;
    while (holds_timed == timed && cycle < deadline) tick();
    if (holds_timed == timed) fail("the ports stayed held after the clear that followed the reset");
    else if (hold_span < SWEEP_CYCLES) begin
      fail($sformatf("the clear that followed the reset held the ports for only %0d cycles, less than a sweep",
                     hold_span));
    end
    claim_again(bits);
  endtask

  task automatic run_cfg_reset();
    int unsigned bits[$];
    logic [31:0] value;
    longint      prior[2];
    int          open;

    set_base(32'h4000_0000);
    axi_write(REG_WINDOW, 32'h1);
    axi_write(REG_CONTROL, 32'h2);

    // mid-traffic: taken requests finish with the base they were taken with
    for (int p = 0; p < 2; p++) push_random(p, 1200, SPAN, 15);
    wait_cycles(300);
    align_cfg();
    open = model.outstanding_total();
    cfg_reset_pulse(6);
    if (open > 0 && deliveries_in_cfg_reset == 0) begin
      fail("no response was delivered during the configuration reset");
    end
    prior[0] = accepted_total[0];
    prior[1] = accepted_total[1];
    expect_accept_by(0, prior[0], cfg_last + 9);
    expect_accept_by(1, prior[1], cfg_last + 9);
    base = 32'h0;
    wait_cycles(100);
    stop_traffic();
    settle();
    axi_read(REG_SEG_BASE, value);
    axi_read(REG_WINDOW, value);
    check_counters();

    // first transfers after the reset
    for (int p = 0; p < 2; p++) push_random(p, 300, SPAN, 15);
    wait_cycles(100);
    hold[0] = 1;
    hold[1] = 1;
    while (presenting[0] || presenting[1]) tick();
    cfg_reset_pulse(4);
    prior[0] = accepted_total[0];
    prior[1] = accepted_total[1];
    present(0, base + $urandom_range(SPAN - 1, 0), OP_TEST_SET);
    present(1, base + $urandom_range(SPAN - 1, 0), OP_TEST_SET);
    axi_write_start(REG_SEG_BASE, 32'h4000_0000);
    axi_read_start(REG_WINDOW);
    hold[0] = 0;
    hold[1] = 0;
    expect_accept_by(0, prior[0], cfg_last + 9);
    expect_accept_by(1, prior[1], cfg_last + 9);
    expect_write_taken_by(cfg_last + 10);
    expect_read_taken_by(cfg_last + 10);
    axi_wait_write();
    axi_wait_read();
    stop_traffic();
    drain();
    base = 32'h4000_0000;
    settle();

    // a configuration reset cancels a running clear
    claim_bits(bits, 48);
    axi_write(REG_CONTROL, 32'h1);
    wait_cycles(100);
    align_cfg();
    cfg_reset_pulse(5);
    base = 32'h0;
    for (int p = 0; p < 2; p++) push_random(p, 100, SPAN, 15);
    settle();
    bitmap_clear();
    claim_again(bits);

    // cancelled near the end of the sweep, at five cfg_clk edges in turn
    for (int offset = 250; offset <= 258; offset += 2) cancel_late_clear(offset);

    // clear right after a reset at done
    clear_after_done_reset();

    for (int p = 0; p < 2; p++) push_random(p, 200, SPAN, 15);
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: reset_min
  // ==========================================================================
  task automatic register_noise(int count);
    logic [11:0] registers[$];
    logic [31:0] value;
    registers = '{REG_ID, REG_STATUS, REG_SEG_BASE, REG_WINDOW, REG_REQ0, REG_REQ1, REG_WON,
                  REG_ERROR, REG_MERGE, REG_WORD, REG_STALL};
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(3, 0) == 0) axi_write(REG_WINDOW, $urandom_range(3, 0));
      else axi_read(registers[$urandom_range(registers.size() - 1, 0)], value);
    end
  endtask

  task automatic random_start_reset(int kind);
    for (int p = 0; p < 2; p++) push_random(p, 600, SPAN, 20, 2);
    register_noise($urandom_range(12, 3));
    wait_cycles($urandom_range(40, 0));
    pulse_resets(kind != 1, kind != 0, 8, 4);
    wait_cycles(10);
    if (kind != 0) axi_write(REG_WINDOW, 32'h3);
    stop_traffic();
    settle();
    check_counters();
    for (int p = 0; p < 2; p++) push_random(p, 40, SPAN, 20);
    settle();
  endtask

  // Resets at their minimum length, started in a chosen cycle of a transfer
  // that reaches the core domain.
  task automatic transfer_reset(int kind, bit is_clear, int delay);
    int unsigned bits[$];
    if (is_clear) claim_bits(bits, 8);
    else begin
      for (int p = 0; p < 2; p++) push_random(p, 6, SPAN, 20);
      settle();
    end
    align_cfg();
    if (is_clear) axi_write_start(REG_CONTROL, 32'h1);
    else          axi_read_start(REG_REQ0);
    wait_cycles(delay);
    pulse_resets(kind != 1, kind != 0, 8, 4);
    if (is_clear) begin
      axi_wait_write();
      if (kind == 0 && wr_aborted) fail("a write was dropped by a core reset");
      if (kind != 0) axi_write(REG_CONTROL, 32'h1);
      poll_clear();
      claim_again(bits);
    end else begin
      axi_wait_read();
      if (kind == 0 && rd_aborted) fail("a read was dropped by a core reset");
      wait_cycles(10);
      check_counters();
    end
  endtask

  task automatic run_reset_min();
    longint start_edge;
    int     write_span;
    int     read_span;
    logic [31:0] value;

    // reference spans of the two transfers
    align_cfg();
    start_edge = cycle;
    axi_write(REG_CONTROL, 32'h2);
    write_span = int'(cycle - start_edge);
    align_cfg();
    start_edge = cycle;
    axi_read(REG_REQ0, value);
    read_span = int'(cycle - start_edge);
    // A clear travels on into the slices after its B, so the trials run past it.
    write_span = write_span + 8;
    read_span  = read_span + 2;
    if (write_span > 20) write_span = 20;
    if (read_span > 16) read_span = 16;
    $display("bench: reset trials over %0d write and %0d read cycles", write_span + 1, read_span + 1);

    for (int trial = 0; trial < 6; trial++) random_start_reset(trial % 3);

    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= write_span; delay++) transfer_reset(kind, 1, delay);
      for (int delay = 0; delay <= read_span; delay++) transfer_reset(kind, 0, delay);
    end

    for (int p = 0; p < 2; p++) push_random(p, 300, SPAN, 20);
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: first_access
  // ==========================================================================
  task automatic first_request(int slice);
    int unsigned word;
    word = random_word_of_slice(slice);
    push(slice % 2, vertex_of(word, $urandom_range(63, 0)), OP_TEST_SET);
    settle();
  endtask

  task automatic run_first_access();
    int unsigned bits[$];
    int unsigned word;
    longint      prior;

    timed_phase = 1;
    wait_cycles(50);
    for (int s = 0; s < 4; s++) begin
      first_request(s);
      wait_cycles(50);
    end

    core_reset_pulse(8);
    wait_cycles(50);
    for (int s = 0; s < 4; s++) begin
      first_request(s);
      wait_cycles(50);
    end

    // the first cycle after a reset, one slice at a time
    for (int s = 0; s < 4; s++) begin
      core_reset_pulse(8);
      prior = accepted_total[s % 2];
      word   = random_word_of_slice(s);
      present(s % 2, vertex_of(word, $urandom_range(63, 0)), OP_TEST_SET);
      expect_accept_by(s % 2, prior, core_last + 9);
      settle();
      wait_cycles(50);
    end
    timed_phase = 0;

    // a response held while the block goes idle
    rsp_mode[0] = READY_NEVER;
    rsp_mode[1] = READY_NEVER;
    push(0, vertex_of(random_word_of_slice(1), 5), OP_TEST_SET);
    push(1, vertex_of(random_word_of_slice(3), 9), OP_SET);
    wait_cycles(400);
    if (!rsp_waiting[0] || !rsp_waiting[1]) fail("a held response is not presented");
    rsp_mode[0] = READY_ALWAYS;
    rsp_mode[1] = READY_ALWAYS;
    settle();
    wait_cycles(50);
    first_request(2);

    // a clear after a long idle period
    claim_bits(bits, 16);
    wait_cycles(2000);
    bitmap_clear();
    claim_again(bits);
    check_counters();
  endtask

  // ==========================================================================
  // Run: hot
  // ==========================================================================
  // Fourteen distinct words of one sub-bank fill the window, then both ports
  // send each of twelve words for four cycles. Completions of the full
  // entries pile up behind the sub-bank, and every request must still get
  // its response in order. Even words carry eight fresh bits with both ops,
  // odd words four bits taken twice by test-and-set.
  task automatic piled_completions(int slice, int bank);
    int unsigned address[$];
    int unsigned candidate;
    int unsigned word;
    int unsigned position;

    while (address.size() < 26) begin
      candidate = $urandom_range(255, 0);
      if (!(candidate inside {address})) address.push_back(candidate);
    end

    for (int i = 0; i < 14; i++) begin
      push_taken(i % 2, vertex_of(word_at(slice, bank, address[i]), $urandom_range(63, 0)), random_op(25));
    end

    for (int n = 0; n < 12; n++) begin
      word     = word_at(slice, bank, address[14 + n]);
      position = $urandom_range(63, 0);
      for (int i = 0; i < 8; i++) begin
        if (n % 2 == 0) push_taken(i % 2, vertex_of(word, position + 7 * i), random_op(25));
        else            push_taken(i % 2, vertex_of(word, position + 7 * ((i + n / 2) % 4)), OP_TEST_SET);
      end
    end
    settle();
  endtask

  // Port 1 holds the lowest entries of a slice with words that wait for one
  // sub-bank, then both ports fill a merge group on another sub-bank, which
  // lands in the next free entry. Every entry of every slice so carries a
  // full group of fresh bits with both ops for each sub-bank. Alternate
  // sub-banks take the complemented bit positions, so that every position
  // bit of every slot is seen at 0 and at 1.
  task automatic groups_behind_open_entries();
    int unsigned address;
    int unsigned word;
    int unsigned position;
    for (int s = 0; s < 4; s++) begin
      for (int busy = 0; busy < 10; busy++) begin
        for (int bank = 0; bank < 4; bank++) begin
          address = $urandom_range(255, 0);
          for (int i = 0; i < busy; i++) begin
            push(1, vertex_of(word_at(s, (bank + 1) % 4, (address + i) % 256), $urandom_range(63, 0)), random_op(20));
          end
          word     = word_at(s, bank, address);
          position = $urandom_range(63, 0);
          for (int i = 0; i < 8; i++) begin
            push_taken(i % 2, vertex_of(word, bank % 2 == 0 ? position + 7 * i : 63 - (position + 7 * i) % 64),
                       random_op(40), i == 0 ? busy : 0);
          end
          settle();
        end
      end
    end
  endtask

  // Three cycles of distinct words keep a sub-bank busy. One port then sends
  // two test-and-sets of one bit far enough apart to open two entries, and
  // the other port a younger word between them. All three close while the
  // older words hold the sub-bank, and the oldest must go first, or the
  // later request would take the bit.
  task automatic entries_behind_busy_bank(int slice, int bank, int port);
    int unsigned address;
    int unsigned word;
    int unsigned position;
    logic [15:0] first_tag;
    logic [15:0] between_tag;
    delivery_t   first;
    delivery_t   between;
    delivery_t   second;
    logic [31:0] word_count;

    axi_write(REG_CONTROL, 32'h2);
    address  = $urandom_range(248, 0);
    word     = word_at(slice, bank, address + 6);
    position = $urandom_range(63, 0);
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 2; p++) begin
        push(p, vertex_of(word_at(slice, bank, address + 2 * i + p), $urandom_range(63, 0)), random_op(25));
      end
    end
    first_tag   = next_tag[port] + 3;
    between_tag = next_tag[1 - port] + 3;
    push(port, vertex_of(word, position), OP_TEST_SET);
    push(port, vertex_of(word, position), OP_TEST_SET, 6);
    push(1 - port, vertex_of(word_at(slice, bank, address + 7), $urandom_range(63, 0)), OP_TEST_SET, 1);
    trace.delete();
    tracing = 1;
    settle();
    tracing = 0;

    // one entry per request
    axi_read(REG_WORD, word_count);
    if (word_count != 9) begin
      fail($sformatf("slice %0d bank %0d: %0d read-modify-writes for 9 requests to distinct entries",
                     slice, bank, word_count));
    end

    // wait and age order
    first   = traced(port, first_tag);
    second  = traced(port, first_tag + 16'd1);
    between = traced(1 - port, between_tag);
    if (first.delivered - second.accepted < NOMINAL_LATENCY) begin
      fail($sformatf("slice %0d bank %0d: the first entry answered %0d cycles after the second was accepted, so it did not wait for it",
                     slice, bank, first.delivered - second.accepted));
    end
    if (!(first.delivered < between.delivered && between.delivered < second.delivered)) begin
      fail($sformatf("slice %0d bank %0d: responses at %0d, %0d and %0d are not in the age order of their entries",
                     slice, bank, first.delivered, between.delivered, second.delivered));
    end
  endtask

  // Both ports send words of one sub-bank that never merge, so the window
  // fills and the ports contest every freed entry. Their acceptance counts
  // may drift apart only by the requests held between the pins and the
  // window.
  task automatic turns_at_full_window(int slice, int bank);
    longint      start[2];
    longint      lead;
    longint      lead_low;
    longint      lead_high;
    logic [31:0] merge_before;
    logic [31:0] merge_after;

    axi_read(REG_MERGE, merge_before);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 300; i++) begin
        push(p, vertex_of(word_at(slice, bank, 128 * p + i % 128), $urandom_range(63, 0)), random_op(20));
      end
    end
    start[0]  = accepted_total[0];
    start[1]  = accepted_total[1];
    lead_low  = 0;
    lead_high = 0;
    for (int i = 0; i < 900; i++) begin
      tick();
      lead = (accepted_total[0] - start[0]) - (accepted_total[1] - start[1]);
      if (lead < lead_low)  lead_low  = lead;
      if (lead > lead_high) lead_high = lead;
    end
    settle();
    axi_read(REG_MERGE, merge_after);

    $display("FIGURE turns_slice%0d_lead_spread %0d", slice, lead_high - lead_low);
    if (merge_after != merge_before) begin
      fail($sformatf("slice %0d bank %0d: %0d merges in a load of distinct words", slice, bank,
                     merge_after - merge_before));
    end
    if (lead_high - lead_low > TURN_LEAD_MAX) begin
      fail($sformatf("slice %0d bank %0d: acceptance counts of the ports drifted %0d apart at a full window, at most %0d allowed",
                     slice, bank, lead_high - lead_low, TURN_LEAD_MAX));
    end
  endtask

  task automatic run_hot();
    int unsigned words[$];
    int unsigned word;
    int unsigned offset;
    int          hot_slice;
    longint      start[2];
    real         rate[2];
    int          window;
    logic [31:0] value;

    set_base(32'h0060_0000);
    axi_write(REG_WINDOW, 32'h3);

    // closed entries of one word
    for (int s = 0; s < 4; s++) entries_behind_busy_bank(s, 3 - s, s % 2);

    // completions piled up after bank conflicts, on every sub-bank
    for (int bank_index = 0; bank_index < 16; bank_index++) begin
      piled_completions(bank_index / 4, bank_index % 4);
    end
    test_taken();

    bitmap_clear();
    groups_behind_open_entries();
    test_taken();

    // a full window with both ports on one bit
    for (int variant = 0; variant < 8; variant++) begin
      hot_slice = variant % 4;
      words.delete();
      for (int i = 0; i < 24; i++) begin
        do word = random_word_of_slice(hot_slice); while (word inside {words});
        words.push_back(word);
      end
      do word = random_word_of_slice(variant % 2 == 0 ? hot_slice : (hot_slice + 1) % 4);
      while (word inside {words});
      offset = (word << 6) | $urandom_range(63, 0);
      foreach (words[i]) push(variant >= 4 ? 1 : 0, vertex_of(words[i], $urandom_range(63, 0)), OP_TEST_SET);
      push(variant >= 4 ? 1 : 0, base + offset, OP_TEST_SET);
      push(variant >= 4 ? 0 : 1, base + offset, OP_TEST_SET, 2 + 3 * variant);
      push(variant >= 4 ? 0 : 1, base + offset, OP_TEST_SET);
      settle();
    end

    // A backlog on one sub-bank keeps the window full while bursts to the
    // other sub-banks merge into whichever entries free up, in every slice,
    // so that every entry and slot of each window takes requests.
    for (int backlog_slice = 0; backlog_slice < 4; backlog_slice++) begin
      for (int round = 0; round < 60; round++) begin
        word = word_at(backlog_slice, 1 + round % 3, $urandom_range(255, 0));
        for (int p = 0; p < 2; p++) begin
          for (int i = 0; i < 3; i++) begin
            push(p, vertex_of(word_at(backlog_slice, 0, $urandom_range(255, 0)), $urandom_range(63, 0)), random_op(20));
          end
          for (int i = 0; i < 5; i++) push(p, vertex_of(word, $urandom_range(63, 0)), random_op(20));
        end
      end
      settle();
    end

    // a hot sub-bank shared by both ports
    words.delete();
    for (int i = 0; i < 64; i++) words.push_back(word_at(1, 2, (i * 37) % 256));
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 2500; i++) begin
        push(p, vertex_of(words[$urandom_range(63, 0)], $urandom_range(63, 0)), random_op(20));
      end
    end
    window = 1500;
    wait_cycles(300);
    start[0] = accepted_total[0];
    start[1] = accepted_total[1];
    wait_cycles(window);
    rate[0] = real'(accepted_total[0] - start[0]) / real'(window);
    rate[1] = real'(accepted_total[1] - start[1]) / real'(window);
    $display("FIGURE hot_rate_port0 %0.4f", rate[0]);
    $display("FIGURE hot_rate_port1 %0.4f", rate[1]);
    if (rate[0] == 0.0 || rate[1] == 0.0 || rate[0] < rate[1] / 3.0 || rate[1] < rate[0] / 3.0) begin
      fail($sformatf("hot sub-bank starves a port: rates %0.4f and %0.4f", rate[0], rate[1]));
    end
    stop_traffic();
    settle();
    check_counters();

    // a full window contested by both ports, in every slice
    for (int s = 0; s < 4; s++) turns_at_full_window(s, (s + 1) % 4);
    check_counters();

    // A hot sub-bank both merges and makes closed entries wait.
    axi_read(REG_MERGE, value);
    if (value == 0) fail("no request merged on a hot sub-bank");
    axi_read(REG_STALL, value);
    if (value == 0) fail("STALL_COUNT stays 0 on a hot sub-bank");
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  // Each sub-bank sees a new word at most every 5 cycles. Slice 0 takes four
  // words in two cycles, the other slices fill the rest of the period.
  task automatic spread_stream(int groups);
    for (int n = 0; n < groups; n++) begin
      push(0, vertex_of(word_at(0, 0, n % 256), $urandom_range(63, 0)), random_op(20));
      push(1, vertex_of(word_at(0, 1, n % 256), $urandom_range(63, 0)), random_op(20));
      push(0, vertex_of(word_at(0, 2, n % 256), $urandom_range(63, 0)), random_op(20));
      push(1, vertex_of(word_at(0, 3, n % 256), $urandom_range(63, 0)), random_op(20));
      for (int s = 1; s < 4; s++) begin
        push(0, vertex_of(word_at(s, (2 * n) % 4, n % 256), $urandom_range(63, 0)), random_op(20));
        push(1, vertex_of(word_at(s, (2 * n + 1) % 4, n % 256), $urandom_range(63, 0)), random_op(20));
      end
    end
  endtask

  // A random stream planned so that no sub-bank sees two words within 4
  // cycles when every request is taken at once.
  task automatic free_stream(int cycles);
    longint      last_use [16];
    int unsigned last_word[16];
    int unsigned word;
    int          bank_index;
    for (int i = 0; i < 16; i++) begin
      last_use[i]  = -10;
      last_word[i] = 0;
    end
    for (int t = 0; t < cycles; t++) begin
      for (int p = 0; p < 2; p++) begin
        for (int attempt = 0; attempt < 32; attempt++) begin
          word       = $urandom_range(WORDS - 1, 0);
          bank_index = slice_of(word) * 4 + bank_of(word);
          if (t - last_use[bank_index] > 4 || last_word[bank_index] == word) break;
          bank_index = -1;
        end
        if (bank_index < 0) begin
          push(p, base + SPAN + $urandom_range(1000, 0), random_op(20));
        end else begin
          last_use[bank_index]  = t;
          last_word[bank_index] = word;
          push(p, vertex_of(word, $urandom_range(63, 0)), random_op(20));
        end
      end
    end
  endtask

  // Both ports send 5 cycles to one word, then move to the next sub-bank, so
  // entries hold many slots of each port and a sub-bank sees a new word every
  // 20 cycles.
  task automatic burst_stream(int cycles);
    int unsigned word;
    for (int t = 0; t < cycles; t++) begin
      if (t % 5 == 0) word = word_at(0, (t / 5) % 4, (t / 5) % 256);
      push(0, vertex_of(word, $urandom_range(63, 0)), random_op(20));
      push(1, vertex_of(word, $urandom_range(63, 0)), random_op(20));
    end
  endtask

  // Port 1 opens up to nine entries on one sub-bank of a slice, and port 0
  // then sends one request to another sub-bank, which takes the next free
  // entry. Nothing else shares its sub-bank or its port, so it must see the
  // nominal latency whichever entry holds it.
  task automatic entry_probes(int code);
    int unsigned address;
    for (int s = 0; s < 4; s++) begin
      for (int busy = 0; busy < 10; busy++) begin
        address = $urandom_range(255, 0);
        for (int i = 0; i < busy; i++) begin
          push(1, vertex_of(word_at(s, 0, (address + i) % 256), $urandom_range(63, 0)), random_op(20));
        end
        push(0, vertex_of(word_at(s, 1 + busy % 3, address), $urandom_range(63, 0)), OP_TEST_SET, busy);
        settle();
        if (last_latency[0] != NOMINAL_LATENCY - (3 - code)) begin
          fail($sformatf("slice %0d request behind %0d open entries took %0d cycles at window code %0d, nominal %0d",
                         s, busy, last_latency[0], code, NOMINAL_LATENCY - (3 - code)));
        end
      end
    end
  endtask

  task automatic run_latency();
    longint start[2];
    longint quiet_from;
    longint isolated[4][4];

    set_base(32'h0000_0100);
    timed_phase = 1;
    spread_stream(160);
    settle();
    $display("FIGURE spread_max_latency_cycles %0d", max_latency);
    free_stream(1500);
    settle();
    burst_stream(400);
    settle();
    axi_write(REG_WINDOW, 32'h0);
    spread_stream(60);
    free_stream(400);
    settle();
    axi_write(REG_WINDOW, 32'h3);
    one_slice_loads();
    timed_phase = 0;
    $display("FIGURE max_latency_cycles %0d", max_latency);

    // an isolated request takes the nominal latency, one cycle less per step
    // of window length below 4, from either port to every slice
    for (int code = 3; code >= 0; code--) begin
      axi_write(REG_WINDOW, code);
      wait_cycles(20);
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 2; p++) begin
          push(p, vertex_of(random_word_of_slice(s), $urandom_range(63, 0)), OP_TEST_SET);
          settle();
          isolated[code][s] = last_latency[p];
          if (isolated[code][s] != NOMINAL_LATENCY - (3 - code)) begin
            fail($sformatf("port %0d slice %0d isolated latency %0d at window code %0d, nominal %0d",
                           p, s, isolated[code][s], code, NOMINAL_LATENCY - (3 - code)));
          end
        end
      end
      entry_probes(code);
    end
    $display("FIGURE isolated_latency_cycles %0d", isolated[3][0]);
    if (timed_checked < 2000) fail($sformatf("only %0d responses were timed", timed_checked));

    // a full reorder buffer
    rsp_mode[0] = READY_NEVER;
    rsp_mode[1] = READY_NEVER;
    start[0] = accepted_total[0];
    start[1] = accepted_total[1];
    for (int p = 0; p < 2; p++) push_random(p, 300, SPAN, 20);
    quiet_from = cycle;
    while (cycle - quiet_from < 100) begin
      tick();
      if (last_accept_edge[0] >= quiet_from || last_accept_edge[1] >= quiet_from) quiet_from = cycle;
    end
    for (int p = 0; p < 2; p++) begin
      if (accepted_total[p] - start[p] < 128 || accepted_total[p] - start[p] > 132) begin
        fail($sformatf("port %0d accepted %0d requests with its responses held",
                       p, accepted_total[p] - start[p]));
      end
    end
    rsp_mode[0] = READY_ALWAYS;
    start[1]    = accepted_total[1];
    wait_cycles(60);
    if (accepted_total[1] != start[1]) fail("port 1 accepted a request while its reorder buffer was full");
    if (accepted_total[0] - start[0] < 160) fail("port 0 did not resume after its responses were taken");
    rsp_mode[1] = READY_ALWAYS;
    stop_traffic();
    settle();
    check_counters();
  endtask

  // ==========================================================================
  // Run: one slice
  // ==========================================================================
  // Both ports load one slice at full rate with one word in each of its
  // sub-banks, so no request meets a bank conflict and every response must
  // arrive within the latency limit. Words reopen every 5 cycles, or as
  // soon as the window length allows, which gives the most entries.
  function automatic void load_begin(int slice, int reopen, bit random_merge, int cycles);
    int unsigned address;
    address = $urandom_range(255, 0);
    for (int w = 0; w < 4; w++) begin
      load_word[w]   = word_at(slice, w, address);
      load_opened[w] = 0;
    end
    load_reopen = reopen;
    load_random = random_merge;
    load_start  = cycle + 1;
    load_end    = load_start + cycles;
    load_active = 1;
  endfunction

  task automatic load_finish();
    while (cycle + 1 < load_end) tick();
    load_active = 0;
    settle();
  endtask

  task automatic slice_load(int slice, int reopen, bit random_merge, int cycles);
    load_begin(slice, reopen, random_merge, cycles);
    load_finish();
  endtask

  // A window write in mid-load leaves entries of both lengths in the window.
  task automatic switch_load(int slice, int from_code, int to_code, int reopen, bit random_merge);
    axi_write(REG_WINDOW, from_code);
    wait_cycles(20);
    load_begin(slice, reopen, random_merge, 400);
    wait_cycles(200);
    load_reopen = to_code + 2;
    axi_write(REG_WINDOW, to_code);
    load_finish();
  endtask

  // Port 0 opens an entry of one word while port 1 sends to another sub-bank,
  // then both ports merge into it until it holds seven slots, and both hit
  // it in the cycle with one slot left.
  task automatic last_slot_stream(int slice, int rounds);
    int unsigned address;
    int unsigned word;
    address = $urandom_range(255, 0);
    word    = word_at(slice, 0, address);
    for (int r = 0; r < rounds; r++) begin
      push(0, vertex_of(word, $urandom_range(63, 0)), OP_TEST_SET);
      push(1, vertex_of(word_at(slice, 1 + r % 3, address), $urandom_range(63, 0)), OP_TEST_SET);
      for (int i = 0; i < 4; i++) begin
        push(0, vertex_of(word, $urandom_range(63, 0)), OP_TEST_SET);
        push(1, vertex_of(word, $urandom_range(63, 0)), OP_TEST_SET);
      end
    end
    settle();
  endtask

  // Random loads on one slice for make window-search, which builds the bench
  // with WINDOW_PROBE and runs many seeds. Not one of the sign-off runs.
  task automatic run_window_search();
    int from_code;
    int to_code;
    set_base(32'h0);
    timed_phase = 1;
    for (int n = 0; n < 40; n++) begin
      from_code   = $urandom_range(3, 0);
      to_code     = $urandom_range(1, 0) ? from_code : $urandom_range(3, 0);
      load_idle   = $urandom_range(2, 0) == 0 ? $urandom_range(20, 0) : 0;
      load_linger = $urandom_range(1, 0);
      switch_load($urandom_range(3, 0), from_code, to_code, $urandom_range(from_code + 2, 6), $urandom_range(1, 0));
    end
    load_idle   = 0;
    load_linger = 0;
    axi_write(REG_WINDOW, 32'h3);
    timed_phase = 0;
    $display("FIGURE window_search_max_latency_cycles %0d", max_latency);
  endtask

  // Part of the latency run, and a run of its own for debugging.
  task automatic one_slice_loads();
    longint timed_before;
    int     slice;
    int     earlier_max;

    earlier_max = max_latency;
    max_latency = 0;
    slice = 1;
    for (int code = 3; code >= 0; code--) begin
      axi_write(REG_WINDOW, code);
      wait_cycles(20);
      for (int kind = 0; kind < 4; kind++) begin
        timed_before = timed_checked;
        slice_load(slice, kind < 2 ? 5 : code + 2, kind % 2, 600);
        if (timed_checked - timed_before < 1000) begin
          fail($sformatf("only %0d responses timed on slice %0d at window code %0d",
                         timed_checked - timed_before, slice, code));
        end
        slice = (slice + 1) % 4;
      end
    end
    axi_write(REG_WINDOW, 32'h3);
    wait_cycles(20);
    timed_before = timed_checked;
    last_slot_stream(2, 150);
    if (timed_checked - timed_before < 1500) fail("the last-slot stream was not timed");
    for (int from_code = 0; from_code < 4; from_code++) begin
      for (int to_code = 0; to_code < 4; to_code++) begin
        if (to_code != from_code) switch_load(slice, from_code, to_code, from_code + 2, to_code % 2);
        slice = (slice + 1) % 4;
      end
    end
    axi_write(REG_WINDOW, 32'h3);
    $display("FIGURE one_slice_max_latency_cycles %0d", max_latency);
    if (earlier_max > max_latency) max_latency = earlier_max;
  endtask

  task automatic run_one_slice();
    set_base(32'h0);
    timed_phase = 1;
    one_slice_loads();
    timed_phase = 0;
    check_counters();
  endtask

`ifdef WINDOW_PROBE
  // Entries in use as the allocation sees them: busy entries, those drained
  // in this cycle included, and the entries allocated in it.
  int window_entries_max;

  initial window_entries_max = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      window_entries_max = max_of(window_entries_max, $countones(dut.u_slice0.u_window.entry_busy) + $countones(dut.u_slice0.u_window.allocate));
      window_entries_max = max_of(window_entries_max, $countones(dut.u_slice1.u_window.entry_busy) + $countones(dut.u_slice1.u_window.allocate));
      window_entries_max = max_of(window_entries_max, $countones(dut.u_slice2.u_window.entry_busy) + $countones(dut.u_slice2.u_window.allocate));
      window_entries_max = max_of(window_entries_max, $countones(dut.u_slice3.u_window.entry_busy) + $countones(dut.u_slice3.u_window.allocate));
    end
  end

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction
`endif

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
`ifdef WINDOW_PROBE
    $display("FIGURE window_entries_max %0d", window_entries_max);
`endif
    $display("bench: %s, %0d requests, %0d responses, %0d won, %0d errors",
             test_name, model.total_accepted, model.total_delivered, model.total_won, model.errors);
    $display("bench: %0d one-winner bit checks, %0d requests near a clear, %0d lost in resets, %0d responses timed",
             model.bits_checked, model.near_clear_count, model.lost_count, timed_checked);
    if (model.errors == 0) $display("BENCH PASS");
    else                   $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // The design's own checks start once the power-on reset has reached every
  // register. Gate-level runs of the top start the slices' RTL from any state,
  // and their checks would otherwise judge it before the reset pipeline acts.
  initial begin
    $assertoff;
    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    axil_awvalid = 1'b0;
    axil_awaddr  = 12'h0;
    axil_wvalid  = 1'b0;
    axil_wdata   = 32'h0;
    axil_wstrb   = 4'h0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr  = 12'h0;
    axil_rready  = 1'b0;
    for (int p = 0; p < 2; p++) begin
      req_valid[p]        = 1'b0;
      req_vertex[p]       = 32'h0;
      req_tag[p]          = 16'h0;
      req_op[p]           = 1'b0;
      rsp_ready[p]        = 1'b0;
      presenting[p]       = 0;
      hold[p]             = 0;
      gap_count[p]        = 0;
      accepted_total[p]   = 0;
      last_accept_edge[p] = -1;
      rsp_mode[p]         = READY_ALWAYS;
      rsp_percent[p]      = 50;
      rsp_waiting[p]      = 0;
      first_valid_edge[p] = 0;
      last_latency[p]     = 0;
      p_req_ready[p]      = 1'b0;
      p_rsp_valid[p]      = 1'b0;
      p_rsp_ready[p]      = 1'b0;
      p_rsp_payload[p]    = '0;
    end
    checking      = 0;
    s_taken       = 0;
    p_valid       = 0;
    p_core_low    = 0;
    pc_valid      = 0;
    pc_cfg_low    = 0;
    core_in_reset = 0;
    core_first    = -1;
    core_last     = -1;
    core_axi_from = 0;
    cfg_in_reset  = 0;
    cfg_first     = -1;
    cfg_last      = -1;
    deliveries_in_cfg_reset = 0;
    timed_phase   = 0;
    max_latency   = 0;
    timed_checked = 0;
    wr_active     = 0;
    wr_done       = 0;
    wr_aborted    = 0;
    wr_accepted   = 0;
    wr_b_seen     = 0;
    rd_active     = 0;
    rd_done       = 0;
    rd_aborted    = 0;
    rd_ar_done    = 0;
    rd_r_seen     = 0;
    idle_watch    = 0;
    load_active   = 0;
    load_idle     = 0;
    load_linger   = 0;
    idle_reference_taken = 0;
    tracing       = 0;
    hold_from     = -1;
    hold_span     = -1;
    holds_timed   = 0;
    base          = 32'h0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    next_tag[0] = 16'($urandom);
    next_tag[1] = 16'($urandom);
    model = new();

    power_on();
    bitmap_clear();

    case (test_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "collisions":   run_collisions();
      "axil":         run_axil();
      "clear":        run_clear();
      "range":        run_range();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "reset_min":    run_reset_min();
      "first_access": run_first_access();
      "hot":          run_hot();
      "latency":      run_latency();
      "one_slice":    run_one_slice();
      "window_search": run_window_search();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    finish_run();
  end

endmodule
