package lappet_ref_pkg;

  localparam int TICKS  = 512;
  localparam int SLOTS  = 32;
  localparam int DEPTH  = 10;

  // RECORD KINDS
  localparam logic [2:0] REC_NEW    = 3'd0;
  localparam logic [2:0] REC_CHANGE = 3'd1;
  localparam logic [2:0] REC_DELETE = 3'd2;
  localparam logic [2:0] REC_CLEAR  = 3'd3;
  localparam logic [2:0] REC_ERROR  = 3'd4;

  // ERROR CAUSES
  localparam int EV_PARITY    = 1;
  localparam int CLEARING     = 2;
  localparam int NO_BASE      = 3;
  localparam int BASE_PARITY  = 4;
  localparam int WINDOW       = 5;
  localparam int LEVEL_PARITY = 6;
  localparam int EMPTY_LEVEL  = 7;
  localparam int UNDERFLOW    = 8;
  localparam int OVERFLOW     = 9;
  localparam int MOVED_PARITY = 10;

  // COUNTER INDICES
  localparam int CNT_EVENTS          = 0;
  localparam int CNT_RECORDS_SENT    = 1;
  localparam int CNT_RECORDS_DROPPED = 2;
  localparam int CNT_SPACING_DROPS   = 3;
  localparam int CNT_ERROR_RECORDS   = 4;
  localparam int CNT_LEFTOVER        = 5;
  localparam int CNT_SEQUENCE_PARITY = 6;
  localparam int COUNTERS            = 7;

  // OUTCOMES
  localparam int OUT_ERROR   = 0;
  localparam int OUT_CHANGE  = 1;
  localparam int OUT_INSERT  = 2;
  localparam int OUT_REMOVAL = 3;

  typedef logic [31:0] counter_vector_t [COUNTERS];

  typedef struct {
    logic [127:0] data;   // report sequence and parity left 0
    int           slot;
    bit           last;   // last record of its event
  } record_t;

  function automatic logic [127:0] make_record(logic [2:0] kind, logic side, logic [4:0] slot, logic [3:0] level,
                                               logic [31:0] price, logic [25:0] quantity, logic [11:0] count,
                                               logic [31:0] report_number, logic [11:0] stream);
    logic [127:0] word;
    word = {kind, side, slot, level, price, quantity, count, report_number, stream, 1'b0};
    word[0] = ^word[127:1];
    return word;
  endfunction

  function automatic logic [127:0] with_sequence(logic [127:0] word, logic [31:0] report_number);
    logic [127:0] result;
    result = word;
    result[44:13] = report_number;
    result[0] = 1'b0;
    result[0] = ^result[127:1];
    return result;
  endfunction

  function automatic logic [3:0] event_parity(logic [95:0] ev);
    logic [3:0] parity;
    parity = '0;
    for (int j = 4; j < 96; j++)
      parity[j % 4] ^= ev[j];
    return parity;
  endfunction

  function automatic logic [95:0] make_event(int kind, int side, int slot, int price, int quantity_delta,
                                             int count_delta, int stream);
    logic [95:0] ev;
    ev[95:94] = 2'(kind);
    ev[93]    = 1'(side);
    ev[92:88] = 5'(slot);
    ev[87:56] = 32'(price);
    ev[55:29] = 27'(quantity_delta);
    ev[28:16] = 13'(count_delta);
    ev[15:4]  = 12'(stream);
    ev[3:0]   = '0;
    ev[3:0]   = event_parity(ev);
    return ev;
  endfunction

  class lappet_ref_model;

    // BOOKS
    int unsigned quantity [SLOTS][2][TICKS];
    int unsigned count    [SLOTS][2][TICKS];
    bit          occupied [SLOTS][2][TICKS];
    bit          level_bad[SLOTS][2][TICKS];

    // BASES AND SEQUENCES
    logic [31:0] base        [SLOTS];
    bit          base_loaded [SLOTS];
    bit          base_bad    [SLOTS];
    logic [31:0] report_number    [SLOTS];
    bit          report_bad[SLOTS];

    // COUNTERS AND ERRORS
    logic [31:0] counter    [COUNTERS];
    logic [31:0] cumulative [COUNTERS];
    logic [4:0]  errors;

    // FAULTS
    bit          level_fault_armed;
    logic [10:0] level_fault_addr;
    logic [38:0] level_fault_mask;
    bit          small_fault_armed;
    logic [31:0] small_fault_match;
    logic [45:0] small_fault_mask;

    // LAST OUTCOME
    int last_outcome;
    int last_depth;
    int last_cause;
    int last_records;
    int moved_parity_records;
    int removals_with_move;
    int inserts_with_push;

    function new();
      foreach (cumulative[i])
        cumulative[i] = '0;
      moved_parity_records = 0;
      removals_with_move = 0;
      inserts_with_push = 0;
      reset();
    endfunction

    function void reset();
      foreach (quantity[s, side, t]) begin
        quantity[s][side][t]  = 0;
        count[s][side][t]     = 0;
        occupied[s][side][t]  = 0;
        level_bad[s][side][t] = 0;
      end
      foreach (base[s]) begin
        base[s]         = '0;
        base_loaded[s]  = 0;
        base_bad[s]     = 0;
        report_number[s]     = '0;
        report_bad[s] = 0;
      end
      foreach (counter[i])
        counter[i] = '0;
      errors = '0;
      level_fault_armed = 0;
      small_fault_armed = 0;
    endfunction

    function void count_up(int index);
      counter[index]++;
      cumulative[index]++;
    endfunction

    function void counter_reset();
      foreach (counter[i])
        counter[i] = '0;
    endfunction

    // CLEARS AND BASES
    function void clear_slot(int slot);
      for (int side = 0; side < 2; side++)
        for (int t = 0; t < TICKS; t++) begin
          quantity[slot][side][t]  = 0;
          count[slot][side][t]     = 0;
          occupied[slot][side][t]  = 0;
          level_bad[slot][side][t] = 0;
        end
    endfunction

    function void load_base(int slot, logic [31:0] value);
      clear_slot(slot);
      base[slot]        = value;
      base_loaded[slot] = 1;
      base_bad[slot]    = 0;
      if (small_fault_armed && value == small_fault_match) begin
        base[slot]        = value ^ small_fault_mask[31:0];
        base_bad[slot]    = ^small_fault_mask;
        small_fault_armed = 0;
      end
    endfunction

    function logic [31:0] base_register(int slot);
      return base_loaded[slot] ? base[slot] : 32'd0;
    endfunction

    // REPORT SEQUENCE
    // A number is taken when its record is launched or dropped, in launch order.
    function logic [31:0] take_sequence(int slot, bit last);
      logic [31:0] value;
      if (report_bad[slot]) begin
        count_up(CNT_SEQUENCE_PARITY);
        errors[3] = 1'b1;
        report_bad[slot] = 0;
      end
      value = report_number[slot];
      report_number[slot] = value + 1;
      if (last && small_fault_armed && report_number[slot] == small_fault_match) begin
        report_number[slot]     = report_number[slot] ^ small_fault_mask[31:0];
        report_bad[slot] = ^small_fault_mask;
        small_fault_armed  = 0;
      end
      return value;
    endfunction

    function void record_sent(logic [127:0] word);
      count_up(CNT_RECORDS_SENT);
    endfunction

    function void record_dropped(logic [127:0] word);
      count_up(CNT_RECORDS_DROPPED);
      errors[4] = 1'b1;
    endfunction

    function void spacing_drop();
      count_up(CNT_SPACING_DROPS);
      errors[1] = 1'b1;
    endfunction

    // RANKING
    function bit better(int side, int a, int b);
      return side == 0 ? a > b : a < b;
    endfunction

    function int depth_of(int slot, int side, int t);
      int d;
      d = 1;
      for (int i = 0; i < TICKS; i++)
        if (occupied[slot][side][i] && better(side, i, t))
          d++;
      return d;
    endfunction

    function int occupied_count(int slot, int side);
      int n;
      n = 0;
      for (int i = 0; i < TICKS; i++)
        if (occupied[slot][side][i])
          n++;
      return n;
    endfunction

    // Tick of the level at rank r (1 = best), or -1.
    function int tick_at_rank(int slot, int side, int r);
      int seen;
      seen = 0;
      for (int k = 0; k < TICKS; k++) begin
        int i;
        i = side == 0 ? TICKS - 1 - k : k;
        if (occupied[slot][side][i]) begin
          seen++;
          if (seen == r)
            return i;
        end
      end
      return -1;
    endfunction

    // EVENT
    function void level_write(int slot, int side, int t);
      logic [10:0] addr;
      addr = {5'(slot), 1'(side), 5'(t >> 4)};
      if (level_fault_armed && addr == level_fault_addr) begin
        level_bad[slot][side][t] = ^level_fault_mask;
        level_fault_armed = 0;
      end
    endfunction

    function void error_record(logic [95:0] ev, int cause, logic [31:0] price, ref record_t records[$]);
      record_t r;
      r.data = make_record(REC_ERROR, ev[93], ev[92:88], 4'(cause), price, '0, '0, '0, ev[15:4]);
      r.slot = int'(ev[92:88]);
      r.last = 1;
      records.push_back(r);
      count_up(CNT_ERROR_RECORDS);
      errors[0] = 1'b1;
    endfunction

    function void level_record(logic [95:0] ev, logic [2:0] kind, int level, logic [31:0] price,
                               int unsigned q, int unsigned c, ref record_t records[$]);
      record_t r;
      r.data = make_record(kind, ev[93], ev[92:88], 4'(level), price, 26'(q), 12'(c), '0, ev[15:4]);
      r.slot = int'(ev[92:88]);
      r.last = 1;
      if (records.size() > 0)
        records[records.size() - 1].last = 0;
      records.push_back(r);
    endfunction

    // Applies one accepted event and returns its records in launch order.
    function void apply_event(logic [95:0] ev, bit clearing, ref record_t records[$]);
      int side, slot, cause, t, d, n;
      longint price, offset, q_new, c_new, dq, dc;
      int unsigned q, c;

      records.delete();
      count_up(CNT_EVENTS);
      side  = int'(ev[93]);
      slot  = int'(ev[92:88]);
      price = longint'($signed(ev[87:56]));
      dq    = longint'($signed(ev[55:29]));
      dc    = longint'($signed(ev[28:16]));
      cause = 0;
      t     = 0;
      q     = 0;
      c     = 0;
      last_depth = 0;

      if (event_parity(ev) != ev[3:0])
        cause = EV_PARITY;
      else if (clearing)
        cause = CLEARING;
      else if (!base_loaded[slot])
        cause = NO_BASE;
      else if (base_bad[slot])
        cause = BASE_PARITY;
      else begin
        offset = price - longint'($signed(base[slot]));
        if (offset < 0 || offset > TICKS - 1)
          cause = WINDOW;
        else begin
          t = int'(offset);
          q = quantity[slot][side][t];
          c = count[slot][side][t];
          q_new = longint'(q) + dq;
          c_new = longint'(c) + dc;
          if (level_bad[slot][side][t])
            cause = LEVEL_PARITY;
          else if (c == 0 && dc <= 0)
            cause = EMPTY_LEVEL;
          else if (q_new < 0 || c_new < 0)
            cause = UNDERFLOW;
          else if (q_new >= (64'd1 << 26) || c_new >= (64'd1 << 12))
            cause = OVERFLOW;
        end
      end

      last_cause = cause;
      if (cause != 0) begin
        last_outcome = OUT_ERROR;
        error_record(ev, cause, ev[87:56], records);
        last_records = records.size();
        return;
      end

      d = depth_of(slot, side, t);
      n = occupied_count(slot, side);
      last_depth = d;

      if (c > 0 && c_new > 0) begin
        last_outcome = OUT_CHANGE;
        if (d <= DEPTH)
          level_record(ev, REC_CHANGE, d, ev[87:56], int'(q_new), int'(c_new), records);
        quantity[slot][side][t] = int'(q_new);
        count[slot][side][t]    = int'(c_new);
      end
      else if (c == 0) begin
        last_outcome = OUT_INSERT;
        if (d <= DEPTH) begin
          if (n >= DEPTH) begin
            int tenth;
            tenth = tick_at_rank(slot, side, DEPTH);
            level_record(ev, REC_DELETE, DEPTH, base[slot] + 32'(tenth), 0, 0, records);
            inserts_with_push++;
          end
          level_record(ev, REC_NEW, d, ev[87:56], int'(q_new), int'(c_new), records);
        end
        quantity[slot][side][t] = int'(q_new);
        count[slot][side][t]    = int'(c_new);
        occupied[slot][side][t] = 1;
      end
      else begin
        int eleventh;
        last_outcome = OUT_REMOVAL;
        eleventh = tick_at_rank(slot, side, DEPTH + 1);
        if (q_new != 0) begin
          count_up(CNT_LEFTOVER);
          errors[2] = 1'b1;
        end
        if (d <= DEPTH) begin
          level_record(ev, REC_DELETE, d, ev[87:56], 0, 0, records);
          if (n >= DEPTH + 1) begin
            if (level_bad[slot][side][eleventh]) begin
              error_record(ev, MOVED_PARITY, base[slot] + 32'(eleventh), records);
              records[0].last = 0;
              moved_parity_records++;
            end
            else
              level_record(ev, REC_NEW, DEPTH, base[slot] + 32'(eleventh), quantity[slot][side][eleventh],
                           count[slot][side][eleventh], records);
            removals_with_move++;
          end
        end
        quantity[slot][side][t] = 0;
        count[slot][side][t]    = 0;
        occupied[slot][side][t] = 0;
      end
      level_write(slot, side, t);
      last_records = records.size();
    endfunction

  endclass

endpackage
