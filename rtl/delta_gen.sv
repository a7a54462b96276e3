// Delta generator: record decisions, report sequence numbering and record assembly.
module delta_gen
  import lappet_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // RANK AT E6
  input  logic         e6_valid,
  input  logic [3:0]   e6_depth,
  input  logic         e6_top10,
  input  logic         e6_has10,
  input  logic         e6_has11,
  input  logic [8:0]   e6_tick10,
  input  logic [8:0]   e6_tick11,

  // EVENT AT E7 AND E8
  input  logic         e7_valid,
  input  logic [4:0]   e7_slot,
  input  logic         e8_valid,
  input  logic [3:0]   e8_early_cause,
  input  logic [4:0]   e8_slot,
  input  logic         e8_side,
  input  logic [31:0]  e8_price,
  input  logic [11:0]  e8_stream,
  input  logic [8:0]   e8_tick,

  // LEVEL STORE OUTCOME AT E8
  input  logic         e8_applied,
  input  logic         e8_insert,
  input  logic         e8_removal,
  input  logic [3:0]   e8_late_cause,
  input  logic [25:0]  e8_quantity,
  input  logic [11:0]  e8_count,
  input  logic [38:0]  e8_moved_word,

  // SEQUENCE STORE PORT
  output logic         sequence_ce,
  output logic         sequence_we,
  output logic [4:0]   sequence_addr,
  output logic [45:0]  sequence_wdata,
  input  logic [45:0]  sequence_rdata,

  // CLEAR RECORDS FROM THE SWEEP
  input  logic         clear_request,
  input  logic         clear_initial,      // number 0, without reading the store
  input  logic [4:0]   clear_record_slot,
  output logic         clear_record_done,

  // RECORDS, registered at E10
  output logic         e10_first_valid,
  output logic         e10_second_valid,
  output logic [127:0] e10_first,
  output logic [127:0] e10_second,

  // COUNTER STROBES
  output logic         cnt_error,
  output logic         cnt_sequence_parity
);

  // RANK AT E7 AND E8
  logic [3:0] e7_depth;
  logic       e7_top10;
  logic       e7_has10;
  logic       e7_has11;
  logic [8:0] e7_tick10;
  logic [8:0] e7_tick11;
  logic [3:0] e8_depth;
  logic       e8_top10;
  logic       e8_has10;
  logic       e8_has11;
  logic [8:0] e8_tick10;
  logic [8:0] e8_tick11;
  logic       e7_clock;
  logic       e8_clock;

  clock_gate u_e7_gate (
    .clk       (clk),
    .enable    (e6_valid),
    .scan_en   (scan_en),
    .gated_clk (e7_clock)
  );

  clock_gate u_e8_gate (
    .clk       (clk),
    .enable    (e7_valid),
    .scan_en   (scan_en),
    .gated_clk (e8_clock)
  );

  always_ff @(posedge e7_clock) begin
    e7_depth <= e6_depth;
    e7_top10 <= e6_top10;
    e7_has10 <= e6_has10;
    e7_has11 <= e6_has11;
    e7_tick10 <= e6_tick10;
    e7_tick11 <= e6_tick11;
  end

  always_ff @(posedge e8_clock) begin
    e8_depth <= e7_depth;
    e8_top10 <= e7_top10;
    e8_has10 <= e7_has10;
    e8_has11 <= e7_has11;
    e8_tick10 <= e7_tick10;
    e8_tick11 <= e7_tick11;
  end

  // RECORD DECISION
  logic [3:0]  cause;
  logic        moved_error;
  logic [31:0] tenth_price;
  logic [31:0] eleventh_price;
  logic [1:0]  record_count;
  logic [82:0] first_head;
  logic [82:0] second_head;
  logic        error_record;

  assign cause = (e8_early_cause != 4'd0) ? e8_early_cause : e8_late_cause;
  assign moved_error = ^e8_moved_word;

  // The window base is price - tick, so a level's price is the event's price moved by the tick difference
  assign tenth_price = e8_price + {{23{1'b0}}, e8_tick10} - {{23{1'b0}}, e8_tick};
  assign eleventh_price = e8_price + {{23{1'b0}}, e8_tick11} - {{23{1'b0}}, e8_tick};

  // Head: kind, side, slot, level, price, quantity, count
  always_comb begin
    record_count = 2'd0;
    error_record = 1'b0;
    first_head = {KIND_ERROR, e8_side, e8_slot, cause, e8_price, 26'd0, 12'd0};
    second_head = {KIND_NEW, e8_side, e8_slot, e8_depth, e8_price, e8_quantity, e8_count};
    if (cause != 4'd0) begin
      record_count = 2'd1;
      error_record = 1'b1;
    end else if (e8_applied & e8_top10) begin
      if (e8_insert) begin
        if (e8_has10) begin
          record_count = 2'd2;
          first_head = {KIND_DELETE, e8_side, e8_slot, 4'd10, tenth_price, 26'd0, 12'd0};
        end else begin
          record_count = 2'd1;
          first_head = {KIND_NEW, e8_side, e8_slot, e8_depth, e8_price, e8_quantity, e8_count};
        end
      end else if (e8_removal) begin
        first_head = {KIND_DELETE, e8_side, e8_slot, e8_depth, e8_price, 26'd0, 12'd0};
        if (e8_has11) begin
          record_count = 2'd2;
          if (moved_error) begin
            error_record = 1'b1;
            second_head = {KIND_ERROR, e8_side, e8_slot, CAUSE_MOVED_PARITY, eleventh_price, 26'd0, 12'd0};
          end else begin
            second_head = {KIND_NEW, e8_side, e8_slot, 4'd10, eleventh_price, e8_moved_word[25:0], e8_moved_word[37:26]};
          end
        end else begin
          record_count = 2'd1;
        end
      end else begin
        record_count = 2'd1;
        first_head = {KIND_CHANGE, e8_side, e8_slot, e8_depth, e8_price, e8_quantity, e8_count};
      end
    end
  end

  // E9 REGISTER
  logic        e9_valid;
  logic [1:0]  e9_count;
  logic [4:0]  e9_slot;
  logic [82:0] e9_first_head;
  logic [82:0] e9_second_head;
  logic [11:0] e9_stream;
  logic        e9_first_parity;       // parity of head and stream
  logic        e9_second_parity;
  logic [31:0] e9_sequence;
  logic        e9_sequence_error;
  logic        e9_clock;

  clock_gate u_e9_gate (
    .clk       (clk),
    .enable    (e8_valid),
    .scan_en   (scan_en),
    .gated_clk (e9_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e9_valid <= 1'b0;
      e9_count <= 2'd0;
      cnt_error <= 1'b0;
    end else begin
      e9_valid <= e8_valid;
      e9_count <= e8_valid ? record_count : 2'd0;
      cnt_error <= e8_valid & error_record;
    end
  end

  always_ff @(posedge e9_clock) begin
    e9_slot <= e8_slot;
    e9_first_head <= first_head;
    e9_second_head <= second_head;
    e9_stream <= e8_stream;
    e9_first_parity <= ^{first_head, e8_stream};
    e9_second_parity <= ^{second_head, e8_stream};
    e9_sequence <= sequence_rdata[31:0];
    e9_sequence_error <= ^sequence_rdata;
  end

  // REPORT SEQUENCE
  // The store is single-port and a clear record is numbered between events, so the store can be stale for an event.
  // While a clear record is pending, its slot's number lives in r_value, which every event of that slot uses and updates at E10.
  typedef enum logic [2:0] {
    R_IDLE,     // no clear record pending
    R_LOAD,     // read the slot's word in a free port cycle
    R_FILL,     // read data valid, merge a same-slot write at this edge
    R_READY,    // wait for a free record cycle
    R_WRITE,    // write the number back in a free port cycle
    R_HOLD      // an event that read before the write still takes r_value
  } r_state_t;

  r_state_t    r_state;
  logic        r_valid;
  logic        r_dirty;           // the clear's increment is not in the store yet
  logic [4:0]  r_slot;
  logic [31:0] r_value;
  logic        use_r;
  logic [31:0] number;
  logic [31:0] number_next;
  logic [31:0] number_second;
  logic        event_write;
  logic        port_free;
  logic        merge;
  logic        inject;
  logic        r_read_error;
  logic        r_error_pending;

  assign use_r = r_valid & (r_slot == e9_slot);
  assign number = use_r ? r_value : e9_sequence;
  assign number_next = number + {30'd0, e9_count};
  assign number_second = number + 32'd1;

  assign event_write = e9_valid & (e9_count != 2'd0);
  assign port_free = ~e7_valid & ~event_write;
  assign merge = event_write & (e9_slot == r_slot);
  assign inject = (r_state == R_READY) & ~e9_valid & ~e10_second_valid;
  assign r_read_error = (r_state == R_FILL) & ~merge & (^sequence_rdata);
  assign clear_record_done = r_state == R_HOLD;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_state <= R_IDLE;
      r_valid <= 1'b0;
    end else begin
      case (r_state)
        R_IDLE: begin
          if (clear_request & clear_initial) begin
            r_state <= R_READY;
            r_valid <= 1'b1;
          end else if (clear_request) begin
            r_state <= R_LOAD;
          end
        end
        R_LOAD: begin
          if (port_free) begin
            r_state <= R_FILL;
          end
        end
        R_FILL: begin
          r_state <= R_READY;
          r_valid <= 1'b1;
        end
        R_READY: begin
          if (inject) begin
            r_state <= R_WRITE;
          end
        end
        R_WRITE: begin
          if (port_free) begin
            r_state <= R_HOLD;
          end
        end
        default: begin
          r_state <= R_IDLE;
          r_valid <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((r_state == R_IDLE) & clear_request) begin
      r_slot <= clear_record_slot;
      r_value <= 32'd0;
      r_dirty <= 1'b0;
    end else if (r_state == R_FILL) begin
      r_value <= merge ? number_next : sequence_rdata[31:0];
    end else if (inject) begin
      r_value <= r_value + 32'd1;
      r_dirty <= 1'b1;
    end else if (use_r & event_write) begin
      r_value <= number_next;
      r_dirty <= 1'b0;
    end
  end

  // SEQUENCE STORE PORT
  always_comb begin
    sequence_ce = 1'b0;
    sequence_we = 1'b0;
    sequence_addr = e7_slot;
    sequence_wdata = {12'd0, ^number_next, 1'b0, number_next};
    if (e7_valid) begin
      sequence_ce = 1'b1;
    end else if (event_write) begin
      sequence_ce = 1'b1;
      sequence_we = 1'b1;
      sequence_addr = e9_slot;
    end else if (r_state == R_LOAD) begin
      sequence_ce = 1'b1;
      sequence_addr = r_slot;
    end else if ((r_state == R_WRITE) & r_dirty) begin
      sequence_ce = 1'b1;
      sequence_we = 1'b1;
      sequence_addr = r_slot;
      sequence_wdata = {12'd0, ^r_value, 1'b0, r_value};
    end
  end

  // A bad word read for a clear record can meet a bad word used by another slot's event, so its strobe may wait a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_sequence_parity <= 1'b0;
      r_error_pending <= 1'b0;
    end else begin
      cnt_sequence_parity <= (event_write & ~use_r & e9_sequence_error) | r_read_error | r_error_pending;
      r_error_pending <= event_write & ~use_r & e9_sequence_error & r_read_error;
    end
  end

  // E10 REGISTER
  logic         first_load;
  logic         second_load;
  logic         first_clock;
  logic         second_clock;
  logic [127:0] clear_record;

  assign clear_record = {KIND_CLEAR, 1'b0, r_slot, 4'd0, 32'd0, 26'd0, 12'd0, r_value, 12'd0, ^{KIND_CLEAR, r_slot, r_value}};
  assign first_load = event_write | inject;
  assign second_load = e9_valid & (e9_count == 2'd2);

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e10_first_valid <= 1'b0;
      e10_second_valid <= 1'b0;
    end else begin
      e10_first_valid <= first_load;
      e10_second_valid <= second_load;
    end
  end

  always_ff @(posedge first_clock) begin
    if (e9_valid) begin
      e10_first <= {e9_first_head, number, e9_stream, e9_first_parity ^ (^number)};
    end else begin
      e10_first <= clear_record;
    end
  end

  always_ff @(posedge second_clock) begin
    e10_second <= {e9_second_head, number_second, e9_stream, e9_second_parity ^ (^number_second)};
  end

endmodule
