// ============================================================================
// amo_rmw.sv : read-modify-write pipeline of one sub-bank
// ============================================================================
module amo_rmw
  import amo_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
)
(
  input  logic                                                     clk,
  input  logic                                                     rst_n,
  input  logic                                                     test_mode,

  // ---- Grant from the scheduler --------------------------------------------
  input  logic                                                     grant_valid,
  input  logic [WINDOW_DEPTH-1:0]                                  grant_entry,
  output logic                                                     grant_blocked,

  // ---- Window entries ------------------------------------------------------
  input  logic [WINDOW_DEPTH-1:0][ADDR_WIDTH-1:0]                  entry_addr,
  input  logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0]                 request_filled,
  input  logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0][BIT_WIDTH-1:0]  request_bit,
  input  logic [WINDOW_DEPTH-1:0][ENTRY_SLOTS-1:0]                 request_op,

  // ---- Resolved entry ------------------------------------------------------
  output logic                                                     resolve_valid,
  output logic [WINDOW_DEPTH-1:0]                                  resolve_entry,
  output logic [ENTRY_SLOTS-1:0]                                   resolve_won,

  // ---- Bitmap clear --------------------------------------------------------
  input  logic                                                     clear_write,
  input  logic [ADDR_WIDTH-1:0]                                    clear_addr,

  output logic                                                     busy
);

  logic reset;

  assign reset = ~rst_n;

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================
  logic valid_clk;
  logic rd_valid;
  logic mod_valid;
  logic wr_valid;

  assign busy = rd_valid | mod_valid | wr_valid;

  amo_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (grant_valid | busy | reset),
    .test_enable (test_mode),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      rd_valid  <= 1'b0;
      mod_valid <= 1'b0;
      wr_valid  <= 1'b0;
    end else begin
      rd_valid  <= grant_valid;
      mod_valid <= rd_valid;
      wr_valid  <= mod_valid;
    end
  end

  // The port reads at the end of RD and writes at the end of WR, so a grant
  // is held while the previous-but-one grant sits in MOD.
  assign grant_blocked = mod_valid;

  // ==========================================================================
  // RD stage
  // ==========================================================================
  logic rd_clk;
  logic [ADDR_WIDTH-1:0] grant_addr;
  logic [ADDR_WIDTH-1:0] rd_addr;
  logic [WINDOW_DEPTH-1:0] rd_entry;

  always_comb begin
    grant_addr = '0;
    for (int e = 0; e < WINDOW_DEPTH; e++)
      grant_addr = grant_addr | (entry_addr[e] & {ADDR_WIDTH{grant_entry[e]}});
  end

  amo_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (grant_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_addr  <= grant_addr;
    rd_entry <= grant_entry;
  end

  // ==========================================================================
  // MOD stage
  // ==========================================================================
  logic mod_clk;
  logic [ADDR_WIDTH-1:0] mod_addr;
  logic [WINDOW_DEPTH-1:0] mod_entry;
  logic [DATA_WIDTH-1:0] mod_mask;
  logic [DATA_WIDTH-1:0] read_data;
  logic [DATA_WIDTH-1:0] old_word;
  logic mod_forward;

  amo_clock_gate u_mod_gate (
    .clk         (clk),
    .enable      (rd_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (mod_clk)
  );

  // The word entering MOD reads the SRAM before the word entering WR has
  // written it back. The select is decided here and registered, because it
  // steers all 64 bits of the late SRAM data.
  always_ff @(posedge mod_clk) begin
    mod_addr    <= rd_addr;
    mod_entry   <= rd_entry;
    mod_forward <= mod_valid & (mod_addr == rd_addr);
  end

  // ---- Merged requests of the entry -----------------------------------------
  // The slots of a granted entry stay in place until its last completion, so
  // MOD reads them there and forms the word mask from their bits.
  logic [ENTRY_SLOTS-1:0] mod_filled;
  logic [ENTRY_SLOTS-1:0][BIT_WIDTH-1:0] mod_bit;
  logic [ENTRY_SLOTS-1:0] mod_op;

  always_comb begin
    mod_filled = '0;
    mod_bit    = '0;
    mod_op     = '0;
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      mod_filled = mod_filled | (request_filled[e] & {ENTRY_SLOTS{mod_entry[e]}});
      mod_bit    = mod_bit | (request_bit[e] & {ENTRY_SLOTS*BIT_WIDTH{mod_entry[e]}});
      mod_op     = mod_op | (request_op[e] & {ENTRY_SLOTS{mod_entry[e]}});
    end
  end

  always_comb begin
    mod_mask = '0;
    for (int s = 0; s < ENTRY_SLOTS; s++)
      mod_mask = mod_mask | ((DATA_WIDTH'(1) << mod_bit[s]) & {DATA_WIDTH{mod_filled[s]}});
  end

  // ==========================================================================
  // WR stage
  // ==========================================================================
  logic wr_clk;
  logic [ADDR_WIDTH-1:0] wr_addr;
  logic [WINDOW_DEPTH-1:0] wr_entry;
  logic [DATA_WIDTH-1:0] wr_old;
  logic [DATA_WIDTH-1:0] wr_new;
  logic [ENTRY_SLOTS-1:0] wr_filled;
  logic [ENTRY_SLOTS-1:0][BIT_WIDTH-1:0] wr_bit;
  logic [ENTRY_SLOTS-1:0] wr_op;

  assign old_word = mod_forward ? wr_new : read_data;

  amo_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (mod_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_addr   <= mod_addr;
    wr_entry  <= mod_entry;
    wr_old    <= old_word;
    wr_new    <= old_word | mod_mask;
    wr_filled <= mod_filled;
    wr_bit    <= mod_bit;
    wr_op     <= mod_op;
  end

  // ---- Resolve -------------------------------------------------------------
  amo_resolve u_resolve (
    .old_word      (wr_old),
    .request_valid (wr_filled),
    .request_bit   (wr_bit),
    .request_op    (wr_op),
    .request_won   (resolve_won)
  );

  assign resolve_valid = wr_valid;
  assign resolve_entry = wr_entry;

  // ==========================================================================
  // Sub-bank SRAM
  // ==========================================================================
  logic sram_clk;
  logic sram_enable;
  logic sram_write;
  logic [ADDR_WIDTH-1:0] sram_addr;
  logic [DATA_WIDTH-1:0] sram_write_data;

  // No access while the slice is in reset, so a core reset keeps the bitmap.
  assign sram_enable     = (rd_valid | wr_valid | clear_write) & rst_n;
  assign sram_write      = wr_valid | clear_write;
  assign sram_addr       = clear_write ? clear_addr : (wr_valid ? wr_addr : rd_addr);
  assign sram_write_data = wr_new & {DATA_WIDTH{~clear_write}};

  amo_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (test_mode),
    .gated_clk   (sram_clk)
  );

  amo_bank_sram u_sram (
    .clk        (sram_clk),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  port_single : assert property (@(posedge clk) disable iff (reset) ~(rd_valid & wr_valid));
  grant_port  : assert property (@(posedge clk) disable iff (reset) ~(grant_valid & mod_valid));
  grant_entry_onehot : assert property (@(posedge clk) disable iff (reset) ~grant_valid | ((grant_entry != '0) & ((grant_entry & (grant_entry - 1'b1)) == '0)));
  forward_now : assert property (@(posedge clk) disable iff (reset) ~mod_valid | (mod_forward == (wr_valid & (wr_addr == mod_addr))));
  clear_idle  : assert property (@(posedge clk) disable iff (reset) ~(clear_write & busy));

endmodule
