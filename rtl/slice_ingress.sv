// ============================================================================
// slice_ingress.sv : request lane register, FIFO and credits
// ============================================================================
module slice_ingress
  import amo_pkg::*;
(
  input  logic                  edge_clk,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // ---- Request lane --------------------------------------------------------
  input  logic                  sreq_valid,
  input  logic [BANK_WIDTH-1:0] sreq_bank,
  input  logic [ADDR_WIDTH-1:0] sreq_addr,
  input  logic [BIT_WIDTH-1:0]  sreq_bit,
  input  logic                  sreq_op,
  input  logic [SLOT_WIDTH-1:0] sreq_slot,
  output logic                  sreq_credit,

  // ---- Head to the window --------------------------------------------------
  output logic                  head_valid,
  output logic [BANK_WIDTH-1:0] head_bank,
  output logic [ADDR_WIDTH-1:0] head_addr,
  output logic [BIT_WIDTH-1:0]  head_bit,
  output logic                  head_op,
  output logic [SLOT_WIDTH-1:0] head_slot,
  input  logic                  head_pop,

  // ---- Head sources for the word match -------------------------------------
  output logic                  head_held,
  output logic [BANK_WIDTH-1:0] held_bank,
  output logic [ADDR_WIDTH-1:0] held_addr,
  output logic [BANK_WIDTH-1:0] fresh_bank,
  output logic [ADDR_WIDTH-1:0] fresh_addr,

  output logic                  lane_active
);

  localparam int REQUEST_WIDTH = BANK_WIDTH + ADDR_WIDTH + BIT_WIDTH + 1 + SLOT_WIDTH;

  logic reset;

  assign reset = ~rst_n;

  // ==========================================================================
  // Input register and credit return
  // ==========================================================================
  logic in_valid;
  logic [REQUEST_WIDTH-1:0] in_request;

  always_ff @(posedge edge_clk) begin
    if (reset) begin
      in_valid    <= 1'b0;
      sreq_credit <= 1'b0;
    end else begin
      in_valid    <= sreq_valid;
      sreq_credit <= head_pop;
    end
  end

  always_ff @(posedge edge_clk)
    in_request <= {sreq_bank, sreq_addr, sreq_bit, sreq_op, sreq_slot};

  // ==========================================================================
  // Lane FIFO
  // ==========================================================================
  // The oldest waiting request sits in a head register, the younger ones in a
  // circular store. A pop moves data only into the head register, so the late
  // window decision drives a single 2:1 select per bit.
  localparam int STORE_DEPTH = LANE_FIFO - 1;

  logic [REQUEST_WIDTH-1:0] held_request;
  logic [STORE_DEPTH-1:0] stored;
  logic [STORE_DEPTH-1:0] read_pointer;
  logic [STORE_DEPTH-1:0] write_pointer;
  logic [STORE_DEPTH-1:0][REQUEST_WIDTH-1:0] store_entry;
  logic store_valid;
  logic store_read;
  logic store_write;

  assign store_valid = stored[0];
  assign store_read  = head_pop & head_held & store_valid;
  assign store_write = in_valid & head_held & (store_valid | ~head_pop);

  // ---- Head register -------------------------------------------------------
  logic held_clk;
  logic [REQUEST_WIDTH-1:0] store_head;
  logic [REQUEST_WIDTH-1:0] refill_request;
  logic [REQUEST_WIDTH-1:0] kept_request;

  always_comb begin
    store_head = '0;
    for (int k = 0; k < STORE_DEPTH; k++)
      store_head = store_head | (store_entry[k] & {REQUEST_WIDTH{read_pointer[k]}});
  end

  assign refill_request = store_valid ? store_head : in_request;
  assign kept_request   = head_held ? held_request : in_request;

  amo_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (in_valid | head_held | reset),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (reset)
      head_held <= 1'b0;
    else
      head_held <= head_pop ? (head_held & (store_valid | in_valid)) : (head_held | in_valid);
  end

  always_ff @(posedge held_clk)
    held_request <= head_pop ? refill_request : kept_request;

  // ---- Store pointers ------------------------------------------------------
  logic pointer_clk;

  amo_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      ((in_valid & head_held) | store_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      stored        <= '0;
      read_pointer  <= STORE_DEPTH'(1);
      write_pointer <= STORE_DEPTH'(1);
    end else begin
      if (store_write & ~store_read)
        stored <= {stored[STORE_DEPTH-2:0], 1'b1};
      else if (store_read & ~store_write)
        stored <= {1'b0, stored[STORE_DEPTH-1:1]};
      if (store_read)
        read_pointer <= {read_pointer[STORE_DEPTH-2:0], read_pointer[STORE_DEPTH-1]};
      if (store_write)
        write_pointer <= {write_pointer[STORE_DEPTH-2:0], write_pointer[STORE_DEPTH-1]};
    end
  end

  // ---- Store entries -------------------------------------------------------
  // An entry is written whenever a request arrives behind a held head. The
  // write pointer moves only when the request really stays in the store.
  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_store
    logic entry_clk;
    logic [REQUEST_WIDTH-1:0] entry_q;

    amo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((in_valid & head_held & write_pointer[k]) | reset),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= in_request;

    assign store_entry[k] = entry_q;
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  logic [REQUEST_WIDTH-1:0] head_request;

  assign head_valid   = head_held | in_valid;
  assign head_request = head_held ? held_request : in_request;
  assign lane_active  = head_valid;

  assign {head_bank, head_addr, head_bit, head_op, head_slot} = head_request;

  // The window compares both sources and selects afterwards, so its match
  // starts from flip-flops.
  assign held_bank  = held_request[REQUEST_WIDTH-1 -: BANK_WIDTH];
  assign held_addr  = held_request[REQUEST_WIDTH-BANK_WIDTH-1 -: ADDR_WIDTH];
  assign fresh_bank = in_request[REQUEST_WIDTH-1 -: BANK_WIDTH];
  assign fresh_addr = in_request[REQUEST_WIDTH-BANK_WIDTH-1 -: ADDR_WIDTH];

  // ==========================================================================
  // Checks
  // ==========================================================================
  store_overflow : assert property (@(posedge clk) disable iff (reset) ~(store_write & ~store_read & stored[STORE_DEPTH-1]));
  store_behind   : assert property (@(posedge clk) disable iff (reset) ~store_valid | head_held);
  pop_head       : assert property (@(posedge clk) disable iff (reset) ~head_pop | head_valid);

endmodule
