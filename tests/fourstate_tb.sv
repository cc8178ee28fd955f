// ============================================================================
// fourstate_tb.sv : unknown control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module fourstate_tb;

  localparam int  SCAN_CHAINS  = amo_pkg::SCAN_CHAINS;
  localparam real CORE_PERIOD  = 1.25;
  // Both minimum lengths at once, since 8 core_clk edges hold 4 cfg_clk edges
  localparam int  CORE_RESET   = 8;
  localparam int  IDLE_CYCLES  = 48;
  localparam int  WATCH_CYCLES = 160;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   core_clk;
  logic                   core_rst_n;
  logic                   cfg_clk;
  logic                   cfg_rst_n;

  logic                   req0_valid;
  logic                   req0_ready;
  logic [31:0]            req0_vertex;
  logic [15:0]            req0_tag;
  logic                   req0_op;
  logic                   req1_valid;
  logic                   req1_ready;
  logic [31:0]            req1_vertex;
  logic [15:0]            req1_tag;
  logic                   req1_op;

  logic                   rsp0_valid;
  logic                   rsp0_ready;
  logic [15:0]            rsp0_tag;
  logic                   rsp0_op;
  logic                   rsp0_won;
  logic                   rsp0_error;
  logic                   rsp1_valid;
  logic                   rsp1_ready;
  logic [15:0]            rsp1_tag;
  logic                   rsp1_op;
  logic                   rsp1_won;
  logic                   rsp1_error;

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

  amo_top dut (.*);

  // ==========================================================================
  // Clocks, rising edges aligned
  // ==========================================================================
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CORE_PERIOD / 2);
    cfg_clk = 1'b1;
    forever #(CORE_PERIOD) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int OUTPUTS      = 15;
  localparam int REQ0_READY   = 0;
  localparam int REQ1_READY   = 1;
  localparam int AXIL_AWREADY = 8;
  localparam int AXIL_WREADY  = 9;
  localparam int AXIL_BVALID  = 10;
  localparam int AXIL_ARREADY = 12;
  localparam int AXIL_RVALID  = 13;

  string names [OUTPUTS] = '{
    "req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "rsp0_won", "rsp1_won",
    "rsp0_error", "rsp1_error", "axil_awready", "axil_wready", "axil_bvalid",
    "axil_bresp", "axil_arready", "axil_rvalid", "axil_rresp"
  };

  logic [1:0]  values [OUTPUTS];
  int          unknown [OUTPUTS];
  real         first_ns [OUTPUTS];
  bit          watching;
  int          responses;
  logic [31:0] identifier;

  always_comb begin
    values[0]  = {1'b0, req0_ready};
    values[1]  = {1'b0, req1_ready};
    values[2]  = {1'b0, rsp0_valid};
    values[3]  = {1'b0, rsp1_valid};
    values[4]  = {1'b0, rsp0_won};
    values[5]  = {1'b0, rsp1_won};
    values[6]  = {1'b0, rsp0_error};
    values[7]  = {1'b0, rsp1_error};
    values[8]  = {1'b0, axil_awready};
    values[9]  = {1'b0, axil_wready};
    values[10] = {1'b0, axil_bvalid};
    values[11] = axil_bresp;
    values[12] = {1'b0, axil_arready};
    values[13] = {1'b0, axil_rvalid};
    values[14] = axil_rresp;
  end

  // Sampled just ahead of each rising edge, where the design's outputs settle
  always @(negedge core_clk) begin
    if (watching) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(values[output_index])) begin
          if (unknown[output_index] == 0) begin
            first_ns[output_index] = $realtime;
          end
          unknown[output_index]++;
        end
      end
      responses += (rsp0_valid === 1'b1 && rsp0_ready === 1'b1);
      responses += (rsp1_valid === 1'b1 && rsp1_ready === 1'b1);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // Handshakes are judged before the edge, where zero-delay outputs are settled
  task automatic cfg_wait(input int output_index);
    logic taken;
    do begin
      @(negedge cfg_clk);
      taken = values[output_index][0];
      @(posedge cfg_clk);
      #0.1;
    end while (taken !== 1'b1);
  endtask

  task automatic core_wait(input int output_index);
    logic taken;
    do begin
      @(negedge core_clk);
      taken = values[output_index][0];
      @(posedge core_clk);
      #0.1;
    end while (taken !== 1'b1);
  endtask

  task automatic axil_read(input logic [11:0] address);
    @(posedge cfg_clk);
    #0.1;
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    cfg_wait(AXIL_ARREADY);
    axil_arvalid = 1'b0;
    axil_araddr  = 'x;
    cfg_wait(AXIL_RVALID);
    identifier = axil_rdata;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #0.1;
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hf;
    fork
      begin
        cfg_wait(AXIL_AWREADY);
        axil_awvalid = 1'b0;
        axil_awaddr  = 'x;
      end
      begin
        cfg_wait(AXIL_WREADY);
        axil_wvalid = 1'b0;
        axil_wdata  = 'x;
        axil_wstrb  = 'x;
      end
    join
    cfg_wait(AXIL_BVALID);
  endtask

  initial begin
    watching   = 1'b0;
    responses  = 0;
    identifier = 'x;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      unknown[output_index] = 0;
    end

    // Data inputs stay unknown until first used
    req0_vertex  = 'x;
    req0_tag     = 'x;
    req0_op      = 'x;
    req1_vertex  = 'x;
    req1_tag     = 'x;
    req1_op      = 'x;
    axil_awaddr  = 'x;
    axil_wdata   = 'x;
    axil_wstrb   = 'x;
    axil_araddr  = 'x;
    scan_in      = 'x;

    req0_valid   = 1'b0;
    req1_valid   = 1'b0;
    rsp0_ready   = 1'b1;
    rsp1_ready   = 1'b1;
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b1;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;

    // Both resets at their minimum lengths, released together
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    core_cycles(CORE_RESET);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    watching   = 1'b1;

    // Idle, then the first transfers on every interface
    core_cycles(IDLE_CYCLES);
    axil_read(12'h000);
    axil_write(12'h010, 32'h3);

    // Out of range from the reset base, so no bitmap word is read
    req0_valid  = 1'b1;
    req0_vertex = 32'h8000_0000;
    req0_tag    = 16'h0001;
    req0_op     = 1'b1;
    req1_valid  = 1'b1;
    req1_vertex = 32'h8000_0040;
    req1_tag    = 16'h0002;
    req1_op     = 1'b1;
    fork
      begin
        core_wait(REQ0_READY);
        req0_valid  = 1'b0;
        req0_vertex = 'x;
        req0_tag    = 'x;
        req0_op     = 'x;
      end
      begin
        core_wait(REQ1_READY);
        req1_valid  = 1'b0;
        req1_vertex = 'x;
        req1_tag    = 'x;
        req1_op     = 'x;
      end
    join
    core_cycles(WATCH_CYCLES);

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0) begin
        $display("FOURSTATE %s 0 -", names[output_index]);
      end else begin
        $display("FOURSTATE %s %0d %.3f", names[output_index], unknown[output_index], first_ns[output_index]);
      end
    end
    $display("FOURSTATE RESPONSES %0d", responses);
    $display("FOURSTATE ID %h", identifier);
    $display("FOURSTATE DONE %.3f", $realtime);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FOURSTATE ERROR watchdog at %.3f ns", $realtime);
    $finish;
  end

endmodule
