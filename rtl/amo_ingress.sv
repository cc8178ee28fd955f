// ============================================================================
// amo_ingress.sv : request port, segment check, hash and skid buffer
// ============================================================================
module amo_ingress
  import amo_pkg::*;
(
  // ---- Clock and reset -----------------------------------------------------
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_mode,
  input  logic                    core_rst_n,
  input  logic                    cfg_rst_n,
  input  logic                    port_open,

  // ---- Request port --------------------------------------------------------
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [VERTEX_WIDTH-1:0] req_vertex,
  input  logic [TAG_WIDTH-1:0]    req_tag,
  input  logic                    req_op,
  input  logic [VERTEX_WIDTH-1:0] seg_base,

  // ---- Reorder buffer allocation -------------------------------------------
  output logic                    alloc_valid,
  output logic [TAG_WIDTH-1:0]    alloc_tag,
  output logic                    alloc_op,
  output logic                    alloc_error,
  input  logic [SLOT_WIDTH-1:0]   alloc_slot,
  input  logic                    rob_room_one,
  input  logic                    rob_room_two,

  // ---- Candidate for dispatch ----------------------------------------------
  output logic                    cand_active,
  output logic [SLICES-1:0]       load_target,
  output logic [SLICES-1:0]       send_target,
  output logic [BANK_WIDTH-1:0]   cand_bank,
  output logic [ADDR_WIDTH-1:0]   cand_addr,
  output logic [BIT_WIDTH-1:0]    cand_bit,
  output logic                    cand_op,
  output logic [SLOT_WIDTH-1:0]   cand_slot,
  input  logic [SLICES-1:0]       credit_ok
);

  localparam int SLICE_WIDTH   = 2;
  localparam int HIGH_WIDTH    = VERTEX_WIDTH - OFFSET_WIDTH;
  localparam int PAYLOAD_WIDTH = BANK_WIDTH + ADDR_WIDTH + BIT_WIDTH + 1 + SLOT_WIDTH;
  localparam int ENTRY_WIDTH   = SLICE_WIDTH + PAYLOAD_WIDTH;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  logic                    control_clk;
  logic                    input_clk;
  logic                    ready_q;
  logic                    ready_d;
  logic                    accept;
  logic                    in_valid_q;
  logic [VERTEX_WIDTH-1:0] in_vertex_q;
  logic [VERTEX_WIDTH-1:0] in_base_q;
  logic [TAG_WIDTH-1:0]    in_tag_q;
  logic                    in_op_q;

  // Handshake
  assign accept    = req_valid & ready_q;
  assign req_ready = ready_q;

  amo_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  // The base is copied with the request, so a later write or a configuration
  // reset cannot change the segment that an accepted request uses.
  always_ff @(posedge input_clk) begin
    in_vertex_q <= req_vertex;
    in_base_q   <= seg_base;
    in_tag_q    <= req_tag;
    in_op_q     <= req_op;
  end

  // ==========================================================================
  // Segment check and hash
  // ==========================================================================
  logic [OFFSET_WIDTH:0]  low_difference;
  logic [HIGH_WIDTH-1:0]  high_difference;
  logic                   borrow;
  logic                   in_range;
  logic [WORD_WIDTH-1:0]  word;
  logic [BANK_WIDTH-1:0]  bank;
  logic [SLICE_WIDTH-1:0] slice;
  logic                   new_valid;
  logic [ENTRY_WIDTH-1:0] new_entry;

  // The subtraction is split at the segment size. The low part feeds the
  // hash, and the offset is in range when the high difference equals the
  // borrow of the low part, so no 32-bit carry chain sits on the path.
  assign low_difference  = {1'b0, in_vertex_q[OFFSET_WIDTH-1:0]} - {1'b0, in_base_q[OFFSET_WIDTH-1:0]};
  assign borrow          = low_difference[OFFSET_WIDTH];
  assign high_difference = in_vertex_q[VERTEX_WIDTH-1:OFFSET_WIDTH] - in_base_q[VERTEX_WIDTH-1:OFFSET_WIDTH];
  assign in_range        = high_difference == {{(HIGH_WIDTH-1){1'b0}}, borrow};

  // Word, bank and slice
  assign word  = low_difference[OFFSET_WIDTH-1:BIT_WIDTH];
  assign bank  = word[3:2] ^ word[5:4] ^ word[7:6] ^ word[9:8] ^ word[11:10];
  assign slice = word[1:0] ^ bank;

  assign new_valid = in_valid_q & in_range;
  assign new_entry = {slice, bank, word[WORD_WIDTH-1:4], low_difference[BIT_WIDTH-1:0], in_op_q, alloc_slot};

  // ==========================================================================
  // Reorder buffer allocation
  // ==========================================================================
  // Every request takes a slot, an out-of-range one too.
  assign alloc_valid = in_valid_q;
  assign alloc_tag   = in_tag_q;
  assign alloc_op    = in_op_q;
  assign alloc_error = ~in_range;

  // ==========================================================================
  // Skid buffer and dispatch decision
  // ==========================================================================
  logic                     skid_clk;
  logic                     skid_enable;
  logic [1:0]               skid_count_q;
  logic                     skid_empty;
  logic [ENTRY_WIDTH-1:0]   skid_head_q;
  logic [ENTRY_WIDTH-1:0]   skid_tail_q;
  logic [SLICE_WIDTH-1:0]   head_slice;
  logic [SLICES-1:0]        head_target;
  logic [SLICES-1:0]        new_target;
  logic                     head_send;
  logic                     new_send;
  logic                     push;
  logic                     pop;
  logic [PAYLOAD_WIDTH-1:0] cand_payload;

  assign skid_empty = skid_count_q == 2'd0;
  assign head_slice = skid_head_q[ENTRY_WIDTH-1 -: SLICE_WIDTH];

  always_comb begin
    head_target             = '0;
    head_target[head_slice] = 1'b1;
    new_target              = '0;
    new_target[slice]       = 1'b1;
  end

  // The oldest request goes first, so a lane without credit blocks the port.
  // A waiting head depends only on registers. Only a new request that finds
  // the skid empty waits for the hash.
  assign head_send = |(head_target & credit_ok);
  assign new_send  = new_valid & |(new_target & credit_ok);
  assign pop       = ~skid_empty & head_send;
  assign push      = new_valid & ~(skid_empty & new_send);

  // Candidate to the channel registers
  assign cand_active = in_valid_q | ~skid_empty;
  assign load_target = skid_empty ? (in_valid_q ? new_target : '0) : head_target;
  assign send_target = skid_empty ? (new_send ? new_target : '0) : (head_send ? head_target : '0);

  assign cand_payload = skid_empty ? new_entry[PAYLOAD_WIDTH-1:0] : skid_head_q[PAYLOAD_WIDTH-1:0];
  assign {cand_bank, cand_addr, cand_bit, cand_op, cand_slot} = cand_payload;

  assign skid_enable = cand_active;

  amo_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  // Entries in shift order
  always_ff @(posedge skid_clk) begin
    if (pop) begin
      skid_head_q <= (skid_count_q == 2'd2) ? skid_tail_q : new_entry;
      skid_tail_q <= new_entry;
    end else begin
      skid_head_q <= skid_empty ? new_entry : skid_head_q;
      skid_tail_q <= (skid_count_q == 2'd1) ? new_entry : skid_tail_q;
    end
  end

  // ==========================================================================
  // Port control
  // ==========================================================================
  logic [1:0] count_kept;
  logic [1:0] count_pushed;
  logic [1:0] skid_count_d;
  logic       room_kept;
  logic       room_pushed;
  logic       skid_room;
  logic       rob_room;

  // Both outcomes of push are prepared, because push settles last.
  assign count_kept   = skid_count_q - {1'b0, pop};
  assign count_pushed = count_kept + 2'd1;
  assign skid_count_d = push ? count_pushed : count_kept;

  // Room for the input stage and one more
  assign room_kept   = accept ? (count_kept == 2'd0) : (count_kept != 2'd2);
  assign room_pushed = ~accept & (count_pushed != 2'd2);
  assign skid_room   = push ? room_pushed : room_kept;
  assign rob_room    = accept ? rob_room_two : rob_room_one;

  // The reset ports stop the port on the first edge that samples them low.
  assign ready_d = core_rst_n & cfg_rst_n & port_open & skid_room & rob_room;

  amo_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  // Control registers
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      ready_q      <= 1'b0;
      in_valid_q   <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      ready_q      <= ready_d;
      in_valid_q   <= accept;
      skid_count_q <= skid_count_d;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The reset stage holds any value before the first reset, so the checks
  // also wait for the reset port.
  always_ff @(posedge clk) begin
    if (reset_n && core_rst_n) begin
      assert (!(push && !pop && skid_count_q == 2'd2));
      assert (skid_count_q != 2'd3);
    end
  end

endmodule
