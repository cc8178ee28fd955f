// ============================================================================
// amo_rob.sv : per-port reorder buffer with in-order release
// ============================================================================
module amo_rob
  import amo_pkg::*;
(
  // ---- Clock and reset -----------------------------------------------------
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 test_mode,
  input  logic                                 core_rst_n,

  // ---- Allocation from the ingress -----------------------------------------
  input  logic                                 alloc_valid,
  input  logic [TAG_WIDTH-1:0]                 alloc_tag,
  input  logic                                 alloc_op,
  input  logic                                 alloc_error,
  output logic [SLOT_WIDTH-1:0]                alloc_slot,
  output logic                                 room_one,
  output logic                                 room_two,

  // ---- Completions from the slices -----------------------------------------
  input  logic [SLICES-1:0]                    done_valid,
  input  logic [SLICES-1:0][SLOT_WIDTH-1:0]    done_slot,
  input  logic [SLICES-1:0]                    done_won,

  // ---- Response port -------------------------------------------------------
  output logic                                 rsp_valid,
  input  logic                                 rsp_ready,
  output logic [TAG_WIDTH-1:0]                 rsp_tag,
  output logic                                 rsp_op,
  output logic                                 rsp_won,
  output logic                                 rsp_error
);

  localparam int GROUPS        = 8;
  localparam int GROUP_SLOTS   = ROB_DEPTH / GROUPS;
  localparam int GROUP_WIDTH   = 3;
  localparam int COUNT_WIDTH   = SLOT_WIDTH + 1;
  localparam int PAYLOAD_WIDTH = TAG_WIDTH + 3;

  // Store word: tag, op and the out-of-range flag
  localparam int STORE_OP      = TAG_WIDTH;
  localparam int STORE_ERROR   = TAG_WIDTH + 1;

  logic [SLOT_WIDTH-1:0]  head_q;
  logic [SLOT_WIDTH-1:0]  tail_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] fill;
  logic                   occupied;
  logic                   issue;
  logic [ROB_DEPTH-1:0]   slot_done;
  logic [ROB_DEPTH-1:0]   slot_won;

  // ==========================================================================
  // Allocation
  // ==========================================================================
  assign alloc_slot = tail_q;

  // A release in this cycle is not counted, which can only delay the ready
  // by one cycle.
  assign fill     = count_q + COUNT_WIDTH'(alloc_valid);
  assign room_one = fill <= COUNT_WIDTH'(ROB_DEPTH - 1);
  assign room_two = fill <= COUNT_WIDTH'(ROB_DEPTH - 2);

  // ==========================================================================
  // Completion status
  // ==========================================================================
  // Allocation clears done and won, so a slot needs no clear at release and
  // no reset. An out-of-range request is completed one cycle later from a
  // register, which keeps the range check off the status flops.
  logic                  error_pending_q;
  logic [SLOT_WIDTH-1:0] error_slot_q;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    logic                   group_clk;
    logic                   group_enable;
    logic [SLICES-1:0]      group_done;
    logic [GROUP_SLOTS-1:0] done_q;
    logic [GROUP_SLOTS-1:0] won_q;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_writer
      assign group_done[slice] = done_valid[slice] & (done_slot[slice][SLOT_WIDTH-1 -: GROUP_WIDTH] == GROUP_WIDTH'(group));
    end

    assign group_enable = (alloc_valid & (tail_q[SLOT_WIDTH-1 -: GROUP_WIDTH] == GROUP_WIDTH'(group)))
                        | (error_pending_q & (error_slot_q[SLOT_WIDTH-1 -: GROUP_WIDTH] == GROUP_WIDTH'(group)))
                        | (|group_done);

    amo_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    for (genvar index = 0; index < GROUP_SLOTS; index++) begin : g_slot

      localparam int SLOT = group * GROUP_SLOTS + index;

      logic alloc_hit;
      logic done_hit;
      logic won_hit;

      // Five writers
      assign alloc_hit = alloc_valid & (tail_q == SLOT_WIDTH'(SLOT));

      always_comb begin
        done_hit = error_pending_q & (error_slot_q == SLOT_WIDTH'(SLOT));
        won_hit  = 1'b0;
        for (int slice = 0; slice < SLICES; slice++) begin
          if (done_valid[slice] && done_slot[slice] == SLOT_WIDTH'(SLOT)) begin
            done_hit = 1'b1;
            won_hit  = won_hit | done_won[slice];
          end
        end
      end

      always_ff @(posedge group_clk) begin
        if (alloc_hit) begin
          done_q[index] <= 1'b0;
          won_q[index]  <= 1'b0;
        end else if (done_hit) begin
          done_q[index] <= 1'b1;
          won_q[index]  <= won_hit;
        end
      end

    end

    assign slot_done[group*GROUP_SLOTS +: GROUP_SLOTS] = done_q;
    assign slot_won[group*GROUP_SLOTS +: GROUP_SLOTS]  = won_q;

  end

  // ==========================================================================
  // Release from the head
  // ==========================================================================
  logic                  pointer_clk;
  logic                  pointer_enable;
  logic                  read_pending_q;
  logic                  read_won_q;
  logic [DATA_WIDTH-1:0] read_data;
  logic                  out_valid_q;
  logic [1:0]            spill_valid_q;
  logic [2:0]            queue_fill;
  logic                  queue_room;
  logic                  read_enable;

  assign occupied = count_q != '0;

  // Output register, two spill entries and the read in flight together hold
  // at most three responses. That keeps one read a cycle going with
  // rsp_ready held at 1, without rsp_ready in the read decision.
  assign queue_fill = 3'(out_valid_q) + 3'(spill_valid_q[0]) + 3'(spill_valid_q[1]) + 3'(read_pending_q);
  assign queue_room = queue_fill < 3'd3;

  // The head slot is read whenever there is room, done or not, which keeps
  // the status mux off the SRAM enable. A read of a slot that is not done
  // is dropped and repeated.
  assign read_enable = occupied & queue_room;
  assign issue       = read_enable & slot_done[head_q];

  // Tag store
  amo_rob_sram u_store (
    .clk        (clk),
    .test_mode  (test_mode),
    .write      (alloc_valid),
    .write_addr (tail_q),
    .write_data ({{(DATA_WIDTH-TAG_WIDTH-2){1'b0}}, alloc_error, alloc_op, alloc_tag}),
    .read       (read_enable),
    .read_addr  (head_q),
    .read_data  (read_data)
  );

  assign pointer_enable = alloc_valid | occupied | read_pending_q | ~reset_n;

  amo_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  // Pointers and occupancy
  always_ff @(posedge pointer_clk) begin
    if (!reset_n) begin
      head_q          <= '0;
      tail_q          <= '0;
      count_q         <= '0;
      read_pending_q  <= 1'b0;
      error_pending_q <= 1'b0;
    end else begin
      head_q          <= head_q + SLOT_WIDTH'(issue);
      tail_q          <= tail_q + SLOT_WIDTH'(alloc_valid);
      count_q         <= count_q + COUNT_WIDTH'(alloc_valid) - COUNT_WIDTH'(issue);
      read_pending_q  <= issue;
      error_pending_q <= alloc_valid & alloc_error;
    end
  end

  // Side values of the read and the error
  always_ff @(posedge pointer_clk) begin
    read_won_q   <= slot_won[head_q];
    error_slot_q <= tail_q;
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================
  logic                     out_clk;
  logic                     queue_clk;
  logic                     out_enable;
  logic                     queue_enable;
  logic                     deliver;
  logic                     out_free;
  logic                     from_spill;
  logic                     from_read;
  logic                     spill_push;
  logic                     spill_pop;
  logic [1:0]               spill_valid_d;
  logic [PAYLOAD_WIDTH-1:0] read_payload;
  logic [PAYLOAD_WIDTH-1:0] spill_head_q;
  logic [PAYLOAD_WIDTH-1:0] spill_tail_q;
  logic [PAYLOAD_WIDTH-1:0] out_payload_q;

  assign read_payload = {read_data[STORE_ERROR], read_data[STORE_OP], read_data[TAG_WIDTH-1:0], read_won_q};

  // Queue moves
  assign deliver    = out_valid_q & rsp_ready;
  assign out_free   = ~out_valid_q | deliver;
  assign from_spill = out_free & spill_valid_q[0];
  assign from_read  = out_free & ~spill_valid_q[0] & read_pending_q;
  assign spill_pop  = from_spill;
  assign spill_push = read_pending_q & ~from_read;

  always_comb begin
    case ({spill_push, spill_pop})
      2'b10:   spill_valid_d = {spill_valid_q[0], 1'b1};
      2'b01:   spill_valid_d = {1'b0, spill_valid_q[1]};
      default: spill_valid_d = spill_valid_q;
    endcase
  end

  // Output register, reset so the port is never unknown
  assign out_enable = out_valid_q | read_pending_q | spill_valid_q[0] | ~reset_n;

  amo_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      out_valid_q   <= 1'b0;
      spill_valid_q <= 2'b00;
      out_payload_q <= '0;
    end else begin
      out_valid_q   <= core_rst_n & (~out_free | from_spill | from_read);
      spill_valid_q <= spill_valid_d;
      if (from_spill) begin
        out_payload_q <= spill_head_q;
      end else if (from_read) begin
        out_payload_q <= read_payload;
      end
    end
  end

  assign queue_enable = read_pending_q | spill_valid_q[0];

  amo_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  // Spill entries in shift order
  always_ff @(posedge queue_clk) begin
    if (spill_pop) begin
      spill_head_q <= spill_valid_q[1] ? spill_tail_q : read_payload;
      spill_tail_q <= read_payload;
    end else begin
      spill_head_q <= spill_valid_q[0] ? spill_head_q : read_payload;
      spill_tail_q <= spill_valid_q[1] ? spill_tail_q : read_payload;
    end
  end

  assign rsp_valid = out_valid_q;
  assign {rsp_error, rsp_op, rsp_tag, rsp_won} = out_payload_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The reset stage holds any value before the first reset, so the checks
  // also wait for the reset port.
  always_ff @(posedge clk) begin
    if (reset_n && core_rst_n) begin
      assert (!(alloc_valid && count_q >= COUNT_WIDTH'(ROB_DEPTH)));
      assert (count_q <= COUNT_WIDTH'(ROB_DEPTH));
      assert (!(spill_push && !spill_pop && spill_valid_q[1]));
      for (int slice = 0; slice < SLICES; slice++) begin
        if (done_valid[slice]) begin
          assert (COUNT_WIDTH'(SLOT_WIDTH'(done_slot[slice] - head_q)) < count_q);
          assert (!slot_done[done_slot[slice]]);
        end
        for (int other = slice + 1; other < SLICES; other++) begin
          assert (!(done_valid[slice] && done_valid[other] && done_slot[slice] == done_slot[other]));
        end
      end
    end
  end

endmodule
