// ============================================================================
// amo_model.sv : reference model of the bitmap unit at its pins
// ============================================================================
package amo_model_pkg;

  // ---- Sizes and register map ----------------------------------------------
  localparam int unsigned BITMAP_BITS  = 1 << 18;
  localparam int unsigned WORDS        = 1 << 12;
  localparam logic [31:0] ID_VALUE     = 32'h414D_4F01;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;
  localparam bit          OP_SET       = 1'b0;
  localparam bit          OP_TEST_SET  = 1'b1;

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONTROL  = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_SEG_BASE = 12'h00C;
  localparam logic [11:0] REG_WINDOW   = 12'h010;
  localparam logic [11:0] REG_REQ0     = 12'h020;
  localparam logic [11:0] REG_REQ1     = 12'h024;
  localparam logic [11:0] REG_WON      = 12'h028;
  localparam logic [11:0] REG_ERROR    = 12'h02C;
  localparam logic [11:0] REG_MERGE    = 12'h030;
  localparam logic [11:0] REG_WORD     = 12'h034;
  localparam logic [11:0] REG_STALL    = 12'h038;

  // ---- Bench readings of open timing ---------------------------------------
  // Requests accepted up to this many core cycles after a clear's acceptance
  // count as near the clear and may fall on either side of it.
  localparam int CLEAR_GRACE   = 8;
  // A clear sweeps 256 words per sub-bank, so STATUS must still read busy
  // this many core cycles after the clear starts or restarts.
  localparam int BUSY_BOUND    = 64;
  // A counter read may return a count up to one register stage old.
  localparam int COUNT_LAG     = 2;
  localparam int HISTORY       = 4096;
  localparam int LATENCY_LIMIT = 20;
  localparam int MAX_ERRORS    = 30;
  // Latency of a request alone at the default window length of 4
  localparam int NOMINAL_LATENCY = 16;
  // Acceptance lead of one port over the other at a contested full window
  localparam int TURN_LEAD_MAX   = 19;

  // ---- Address hashing -----------------------------------------------------
  function automatic int unsigned bank_of(int unsigned word);
    return (word >> 2 ^ word >> 4 ^ word >> 6 ^ word >> 8 ^ word >> 10) & 3;
  endfunction

  function automatic int unsigned slice_of(int unsigned word);
    return (word ^ bank_of(word)) & 3;
  endfunction

  function automatic int unsigned word_at(int unsigned slice, int unsigned bank,
                                          int unsigned address);
    int unsigned fold;
    int unsigned word;
    fold = (address ^ address >> 2 ^ address >> 4 ^ address >> 6) & 3;
    word = (address & 8'hFF) << 4;
    word |= ((bank ^ fold) & 3) << 2;
    word |= (slice ^ bank) & 3;
    return word;
  endfunction

  // ---- One accepted request --------------------------------------------------
  class amo_request;
    int          port;
    longint      cycle;
    logic [31:0] vertex;
    logic [15:0] tag;
    bit          op;
    bit          error_first;
    int unsigned bit_first;
    bit          two_bases;
    bit          error_second;
    int unsigned bit_second;
    bit          near_clear;
    bit          counted;
    bit          may_win;
    int          epoch;
    bit          timed;
    bit          conflict;
    int unsigned word;
    int unsigned sub_bank;
  endclass

  typedef struct {
    longint      edge_number;
    int unsigned accepted0;
    int unsigned accepted1;
    int unsigned won;
    int unsigned errors;
    int unsigned in_range;
  } counts_t;

  // ---- Model ---------------------------------------------------------------
  class amo_model;

    int errors;

    // configuration in force and register contents
    logic [31:0] seg_base;
    logic [31:0] seg_base_next;
    bit          base_settling;
    longint      settle_until;
    logic [31:0] seg_base_reg;
    logic [1:0]  window_reg;
    longint      config_write_edge;

    // clear tracking
    int          epoch;
    bit          all_loose;
    bit          clear_running;
    longint      clear_edge;
    longint      busy_from;
    bit          busy_armed;
    bit          status_known;
    longint      late_accept;
    int          clears_started;

    // per-bit state of the current epoch
    int          bit_epoch       [BITMAP_BITS];
    bit          bit_loose       [BITMAP_BITS];
    bit          bit_delivered   [BITMAP_BITS];
    bit          bit_seen0       [BITMAP_BITS];
    bit          bit_seen1       [BITMAP_BITS];
    bit          bit_has_set     [BITMAP_BITS];
    int          bit_requests    [BITMAP_BITS];
    int          bit_outstanding [BITMAP_BITS];
    int          bit_winners     [BITMAP_BITS];
    int unsigned touched[$];

    // requests awaiting a response, in acceptance order
    amo_request  pending0[$];
    amo_request  pending1[$];
    amo_request  recent[16][$];

    // event counts since the counters were last set to 0
    int unsigned accepted[2];
    int unsigned won_count;
    int unsigned error_count;
    int unsigned in_range_count;
    counts_t     history[HISTORY];

    // totals for the run
    longint      total_accepted;
    longint      total_delivered;
    longint      total_won;
    longint      bits_checked;
    longint      near_clear_count;
    longint      lost_count;

    function new();
      errors          = 0;
      seg_base        = 32'h0;
      seg_base_next   = 32'h0;
      base_settling   = 0;
      settle_until    = -1;
      seg_base_reg    = 32'h0;
      window_reg      = 2'd3;
      config_write_edge = -100;
      epoch           = 0;
      all_loose       = 1;
      clear_running   = 0;
      clear_edge      = -1000;
      busy_from       = -1000;
      busy_armed      = 0;
      status_known    = 0;
      late_accept     = -1;
      clears_started  = 0;
      accepted[0]     = 0;
      accepted[1]     = 0;
      won_count       = 0;
      error_count     = 0;
      in_range_count  = 0;
      total_accepted  = 0;
      total_delivered = 0;
      total_won       = 0;
      bits_checked    = 0;
      near_clear_count = 0;
      lost_count      = 0;
      for (int i = 0; i < BITMAP_BITS; i++) begin
        bit_epoch[i] = -1;
      end
      for (int i = 0; i < HISTORY; i++) begin
        history[i].edge_number = -1;
      end
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= MAX_ERRORS) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
      end
    endfunction

    // ---- Per-bit state -------------------------------------------------------
    function void touch(int unsigned index);
      if (bit_epoch[index] != epoch) begin
        bit_epoch[index]       = epoch;
        bit_loose[index]       = 0;
        bit_delivered[index]   = 0;
        bit_seen0[index]       = 0;
        bit_seen1[index]       = 0;
        bit_has_set[index]     = 0;
        bit_requests[index]    = 0;
        bit_outstanding[index] = 0;
        bit_winners[index]     = 0;
        touched.push_back(index);
      end
    endfunction

    function void make_loose(int unsigned index);
      touch(index);
      bit_loose[index] = 1;
    endfunction

    function bit seen(int port, int unsigned index);
      return port == 0 ? bit_seen0[index] : bit_seen1[index];
    endfunction

    function void mark_seen(int port, int unsigned index);
      if (port == 0) bit_seen0[index] = 1;
      else           bit_seen1[index] = 1;
    endfunction

    function int outstanding(int port);
      return port == 0 ? pending0.size() : pending1.size();
    endfunction

    function int outstanding_total();
      return pending0.size() + pending1.size();
    endfunction

    // ---- Segment base --------------------------------------------------------
    function void settle_base(longint cycle);
      if (base_settling && settle_until >= 0 && cycle > settle_until) begin
        seg_base      = seg_base_next;
        base_settling = 0;
        settle_until  = -1;
      end
    endfunction

    // ---- Request accepted on a port ------------------------------------------
    function void accept(int port, logic [31:0] vertex, logic [15:0] tag, bit op,
                         longint cycle, bit timed);
      amo_request  request;
      logic [31:0] offset;
      int unsigned index;

      settle_base(cycle);
      request        = new();
      request.port   = port;
      request.cycle  = cycle;
      request.vertex = vertex;
      request.tag    = tag;
      request.op     = op;
      request.epoch  = epoch;
      request.timed  = timed;

      offset              = vertex - seg_base;
      request.error_first = offset >= BITMAP_BITS;
      request.bit_first   = offset[17:0];
      request.two_bases   = 0;
      if (base_settling) begin
        offset               = vertex - seg_base_next;
        request.error_second = offset >= BITMAP_BITS;
        request.bit_second   = offset[17:0];
        request.two_bases    = request.error_first != request.error_second ||
                               (!request.error_first && request.bit_first != request.bit_second);
      end

      // a request accepted close to a clear may fall on either side of it
      request.near_clear = clear_running && cycle <= clear_edge + CLEAR_GRACE;
      if (request.near_clear) near_clear_count++;
      if (clear_running && cycle > clear_edge + CLEAR_GRACE && late_accept < 0) begin
        late_accept = cycle;
      end

      request.word     = request.bit_first >> 6;
      request.sub_bank = slice_of(request.word) * 4 + bank_of(request.word);
      if (!request.error_first && !request.two_bases) begin
        note_bank_use(request);
      end else if (request.two_bases) begin
        request.conflict = 1;
      end

      if (!request.error_first && !request.two_bases && !request.near_clear) begin
        index            = request.bit_first;
        touch(index);
        request.counted  = 1;
        request.may_win  = !bit_delivered[index] && !seen(port, index);
        mark_seen(port, index);
        bit_requests[index]++;
        bit_outstanding[index]++;
        if (op == OP_SET) bit_has_set[index] = 1;
      end else begin
        if (!request.error_first) make_loose(request.bit_first);
        if (request.two_bases && !request.error_second) make_loose(request.bit_second);
      end

      if (port == 0) pending0.push_back(request);
      else           pending1.push_back(request);
      accepted[port]++;
      total_accepted++;
    endfunction

    // Two requests to different words of one sub-bank within 4 cycles void
    // the latency bound for both.
    function void note_bank_use(amo_request request);
      int bank_index;
      bank_index = request.sub_bank;
      while (recent[bank_index].size() > 0 &&
             recent[bank_index][0].cycle < request.cycle - 4) begin
        void'(recent[bank_index].pop_front());
      end
      foreach (recent[bank_index][i]) begin
        if (recent[bank_index][i].word != request.word) begin
          recent[bank_index][i].conflict = 1;
          request.conflict = 1;
        end
      end
      recent[bank_index].push_back(request);
    endfunction

    // ---- Response delivered on a port ----------------------------------------
    function amo_request deliver(int port, logic [15:0] tag, bit op, bit won, bit error,
                                 longint cycle);
      amo_request  request;
      int unsigned index;
      bit          error_ok;

      if (outstanding(port) == 0) begin
        fail(cycle, $sformatf("port %0d delivered a response with no request outstanding (tag %h)",
                              port, tag));
        return null;
      end
      request = port == 0 ? pending0.pop_front() : pending1.pop_front();
      total_delivered++;

      if (tag !== request.tag || op !== request.op) begin
        fail(cycle, $sformatf("port %0d response tag %h op %0d, expected tag %h op %0d (accepted cycle %0d)",
                              port, tag, op, request.tag, request.op, request.cycle));
      end
      error_ok = error === request.error_first ||
                 (request.two_bases && error === request.error_second);
      if (!error_ok) begin
        fail(cycle, $sformatf("port %0d tag %h vertex %h error %0d, expected %0d",
                              port, tag, request.vertex, error, request.error_first));
      end
      if (won === 1'b1 && (error === 1'b1 || request.op == OP_SET)) begin
        fail(cycle, $sformatf("port %0d tag %h won with op %0d error %0d", port, tag,
                              request.op, error));
      end
      if (won !== 1'b0 && won !== 1'b1) begin
        fail(cycle, $sformatf("port %0d tag %h won is unknown", port, tag));
      end

      if (error === 1'b1) error_count++;
      else                in_range_count++;
      if (won === 1'b1) begin
        won_count++;
        total_won++;
      end

      if (request.counted) begin
        index = request.bit_first;
        if (bit_epoch[index] != request.epoch) begin
          fail(cycle, $sformatf("model: counted request of bit %0d outlived its epoch", index));
        end else begin
          bit_outstanding[index]--;
          bit_delivered[index] = 1;
          if (won === 1'b1 && request.op == OP_TEST_SET && error === 1'b0) begin
            if (!request.may_win) begin
              fail(cycle, $sformatf("port %0d tag %h bit %0d won behind an earlier request of its port or after a delivered response",
                                    port, tag, index));
            end
            if (bit_winners[index] > 0) begin
              fail(cycle, $sformatf("port %0d tag %h bit %0d is a second winner since the clear",
                                    port, tag, index));
            end
            bit_winners[index]++;
          end
        end
      end
      return request;
    endfunction

    // ---- Resets ------------------------------------------------------------
    // Requests in flight are lost. Their bits may or may not have been set.
    function void core_reset(longint cycle);
      amo_request lost[$];
      lost = {pending0, pending1};
      lost_count += lost.size();
      foreach (lost[i]) begin
        if (lost[i].counted && bit_epoch[lost[i].bit_first] == lost[i].epoch) begin
          bit_outstanding[lost[i].bit_first]--;
          bit_seen0[lost[i].bit_first] = 0;
          bit_seen1[lost[i].bit_first] = 0;
          bit_loose[lost[i].bit_first] = 1;
        end
      end
      pending0.delete();
      pending1.delete();
      for (int i = 0; i < 16; i++) recent[i].delete();
      accepted[0]    = 0;
      accepted[1]    = 0;
      won_count      = 0;
      error_count    = 0;
      in_range_count = 0;
      if (clear_running) begin
        busy_from  = cycle;
        busy_armed = 1;
      end
    endfunction

    // Called at every core edge that samples core_rst_n low after the first.
    function void core_reset_held(longint cycle);
      if (clear_running) busy_from = cycle;
      accepted[0]    = 0;
      accepted[1]    = 0;
      won_count      = 0;
      error_count    = 0;
      in_range_count = 0;
    endfunction

    function void cfg_reset(longint cycle);
      if (base_settling) seg_base = seg_base_next;
      seg_base_next = 32'h0;
      base_settling = seg_base != 32'h0;
      settle_until  = cycle + 1;
      if (!base_settling) settle_until = -1;
      seg_base_reg  = 32'h0;
      window_reg    = 2'd3;
      config_write_edge = cycle;
      if (clear_running) begin
        all_loose     = 1;
        clear_running = 0;
        busy_armed    = 0;
        status_known  = 0;
      end
    endfunction

    // ---- Register writes ---------------------------------------------------
    function logic [1:0] write_accepted(logic [11:0] address, logic [31:0] data,
                                        logic [3:0] strobe, longint cycle);
      logic [11:0] register;
      logic [31:0] value;
      register = {address[11:2], 2'b00};
      case (register)
        REG_CONTROL: begin
          if (strobe[0] && data[0]) start_clear(cycle);
          if (strobe[0] && data[1]) reset_counts();
          return RESP_OKAY;
        end
        REG_SEG_BASE: begin
          value = seg_base_reg;
          for (int i = 0; i < 4; i++) begin
            if (strobe[i]) value[8*i +: 8] = data[8*i +: 8];
          end
          settle_base(cycle + 1);
          if (base_settling) seg_base = seg_base_next;
          seg_base_reg      = value;
          seg_base_next     = value;
          base_settling     = value != seg_base;
          settle_until      = -1;
          config_write_edge = cycle;
          return RESP_OKAY;
        end
        REG_WINDOW: begin
          if (strobe[0]) window_reg = data[1:0];
          config_write_edge = cycle;
          return RESP_OKAY;
        end
        REG_ID, REG_STATUS, REG_REQ0, REG_REQ1, REG_WON, REG_ERROR, REG_MERGE,
        REG_WORD, REG_STALL: return RESP_OKAY;
        default: return RESP_SLVERR;
      endcase
    endfunction

    // A base write is in force for every request accepted after its B rose.
    function void write_response_seen(logic [11:0] address, longint cycle);
      if ({address[11:2], 2'b00} == REG_SEG_BASE && base_settling && settle_until < 0) begin
        settle_until = cycle;
      end
    endfunction

    function void reset_counts();
      accepted[0]    = 0;
      accepted[1]    = 0;
      won_count      = 0;
      error_count    = 0;
      in_range_count = 0;
    endfunction

    // ---- Clear -------------------------------------------------------------
    // Every outstanding request and every request accepted near the clear may
    // fall on either side, so their bits are loose in the new epoch.
    function void start_clear(longint cycle);
      amo_request open[$];
      check_epoch(cycle);
      clears_started++;
      if (!clear_running) begin
        busy_from  = cycle;
        busy_armed = 1;
      end
      clear_running = 1;
      clear_edge    = cycle;
      status_known  = 0;
      late_accept   = -1;
      epoch++;
      all_loose = 0;
      touched.delete();
      open = {pending0, pending1};
      near_clear_count += open.size();
      foreach (open[i]) begin
        open[i].near_clear = 1;
        open[i].counted    = 0;
        if (!open[i].error_first) make_loose(open[i].bit_first);
        if (open[i].two_bases && !open[i].error_second) make_loose(open[i].bit_second);
      end
    endfunction

    function void clear_seen_done();
      clear_running = 0;
      busy_armed    = 0;
      status_known  = 1;
    endfunction

    // ---- Winner check for the bits of this epoch ------------------------------
    function void check_epoch(longint cycle);
      int unsigned index;
      if (all_loose) return;
      foreach (touched[i]) begin
        index = touched[i];
        if (bit_epoch[index] == epoch && !bit_loose[index] && bit_requests[index] > 0 &&
            bit_outstanding[index] == 0 && !bit_has_set[index]) begin
          bits_checked++;
          if (bit_winners[index] != 1) begin
            fail(cycle, $sformatf("bit %0d: %0d test-and-set requests since the clear, %0d winners",
                                  index, bit_requests[index], bit_winners[index]));
          end
        end
      end
    endfunction

    function void check_quiescent(longint cycle);
      if (outstanding_total() != 0) begin
        fail(cycle, $sformatf("%0d responses still outstanding at a quiescence check",
                              outstanding_total()));
      end
      check_epoch(cycle);
    endfunction

    // ---- Counter history ---------------------------------------------------
    function void snapshot(longint cycle);
      int slot;
      slot = int'(cycle % HISTORY);
      history[slot].edge_number = cycle;
      history[slot].accepted0   = accepted[0];
      history[slot].accepted1   = accepted[1];
      history[slot].won         = won_count;
      history[slot].errors      = error_count;
      history[slot].in_range    = in_range_count;
    endfunction

    function int unsigned live_count(logic [11:0] register);
      case (register)
        REG_REQ0:  return accepted[0];
        REG_REQ1:  return accepted[1];
        REG_WON:   return won_count;
        REG_ERROR: return error_count;
        default:   return accepted[0] + accepted[1];
      endcase
    endfunction

    // Range of a count over edges first to last. The last edge is the one
    // being committed, so its count is the live one.
    function bit count_range(logic [11:0] register, longint first, longint last,
                             output int unsigned low, output int unsigned high);
      int unsigned value;
      int          slot;
      low  = live_count(register);
      high = low;
      for (longint e = first; e < last; e++) begin
        slot = int'(e % HISTORY);
        if (e < 0 || history[slot].edge_number != e) return 0;
        case (register)
          REG_REQ0:  value = history[slot].accepted0;
          REG_REQ1:  value = history[slot].accepted1;
          REG_WON:   value = history[slot].won;
          REG_ERROR: value = history[slot].errors;
          default:   value = history[slot].accepted0 + history[slot].accepted1;
        endcase
        if (value < low)  low  = value;
        if (value > high) high = value;
      end
      return 1;
    endfunction

    // ---- Register reads ----------------------------------------------------
    function void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response,
                             longint address_edge, longint data_edge);
      logic [11:0] register;
      int unsigned low;
      int unsigned high;
      bit          config_quiet;
      register     = {address[11:2], 2'b00};
      config_quiet = config_write_edge < address_edge - 2 || config_write_edge > data_edge;
      case (register)
        REG_ID, REG_CONTROL, REG_STATUS, REG_SEG_BASE, REG_WINDOW, REG_REQ0, REG_REQ1,
        REG_WON, REG_ERROR, REG_MERGE, REG_WORD, REG_STALL: begin
          if (response !== RESP_OKAY) begin
            fail(data_edge, $sformatf("read of %h returned response %0d", address, response));
          end
        end
        default: begin
          if (response !== RESP_SLVERR || data !== 32'h0) begin
            fail(data_edge, $sformatf("read of unmapped %h returned response %0d data %h",
                                      address, response, data));
          end
          return;
        end
      endcase

      case (register)
        REG_ID: begin
          if (data !== ID_VALUE) fail(data_edge, $sformatf("ID read %h", data));
        end
        REG_CONTROL: begin
          if (data !== 32'h0) fail(data_edge, $sformatf("CONTROL read %h", data));
        end
        REG_STATUS: check_status(data, address_edge, data_edge);
        REG_SEG_BASE: begin
          if (config_quiet && data !== seg_base_reg) begin
            fail(data_edge, $sformatf("SEG_BASE read %h, expected %h", data, seg_base_reg));
          end
        end
        REG_WINDOW: begin
          if (config_quiet && data[1:0] !== window_reg) begin
            fail(data_edge, $sformatf("WINDOW read %h, expected length code %0d", data, window_reg));
          end
        end
        REG_REQ0, REG_REQ1, REG_WON, REG_ERROR: begin
          if (!count_range(register, address_edge - COUNT_LAG, data_edge, low, high)) begin
            fail(data_edge, $sformatf("counter %h read spans more than the count history", register));
          end else if (data < low || data > high) begin
            fail(data_edge, $sformatf("counter %h read %0d, expected %0d to %0d",
                                      register, data, low, high));
          end
        end
        REG_MERGE, REG_WORD: begin
          if (!count_range(register, address_edge - COUNT_LAG, data_edge, low, high)) begin
            fail(data_edge, $sformatf("counter %h read spans more than the count history", register));
          end else if (data > high) begin
            fail(data_edge, $sformatf("counter %h read %0d, above the %0d accepted requests",
                                      register, data, high));
          end
        end
        default: ;
      endcase
    endfunction

    function void check_status(logic [31:0] data, longint address_edge, longint data_edge);
      if (data[31:1] !== 31'h0) begin
        fail(data_edge, $sformatf("STATUS read %h has reserved bits set", data));
      end
      if (data[0] === 1'b1) begin
        if (status_known && !clear_running) begin
          fail(data_edge, "STATUS reads busy with no clear started");
        end
        if (clear_running && late_accept >= 0 && late_accept <= address_edge) begin
          fail(data_edge, $sformatf("a request was accepted at cycle %0d while the clear was running",
                                    late_accept));
          late_accept = -1;
        end
      end else begin
        if (busy_armed && address_edge >= busy_from + 2 && address_edge <= busy_from + BUSY_BOUND) begin
          fail(data_edge, $sformatf("STATUS reads idle %0d cycles after the clear started or restarted",
                                    address_edge - busy_from));
        end
        if (clear_running && address_edge >= clear_edge + 2) clear_seen_done();
      end
    endfunction

    // ---- Word and merge counts once every response is delivered -------------
    function void check_word_merge(int unsigned word_count, int unsigned merge_count,
                                   longint cycle);
      if (word_count + merge_count != in_range_count) begin
        fail(cycle, $sformatf("WORD_COUNT %0d plus MERGE_COUNT %0d, expected %0d in-range requests",
                              word_count, merge_count, in_range_count));
      end
    endfunction

  endclass

endpackage
