// ============================================================================
// amo_resolve.sv : test-and-set winners of one merged word
// ============================================================================
module amo_resolve
  import amo_pkg::*;
(
  input  logic [DATA_WIDTH-1:0]                  old_word,
  input  logic [ENTRY_SLOTS-1:0]                 request_valid,
  input  logic [ENTRY_SLOTS-1:0][BIT_WIDTH-1:0]  request_bit,
  input  logic [ENTRY_SLOTS-1:0]                 request_op,
  output logic [ENTRY_SLOTS-1:0]                 request_won
);

  // Slots are in arrival order, so only the first request to a bit can find it clear.
  for (genvar i = 0; i < ENTRY_SLOTS; i++) begin : g_request
    logic first_to_bit;
    logic found_clear;

    if (i == 0) begin : g_first
      assign first_to_bit = 1'b1;
    end else begin : g_later
      logic [i-1:0] earlier_same;

      for (genvar j = 0; j < i; j++) begin : g_earlier
        assign earlier_same[j] = request_valid[j] & (request_bit[j] == request_bit[i]);
      end

      assign first_to_bit = ~|earlier_same;
    end

    assign found_clear    = ~old_word[request_bit[i]];
    assign request_won[i] = request_valid[i] & (request_op[i] == OP_TEST_SET) & found_clear & first_to_bit;
  end

endmodule
