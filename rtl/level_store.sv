// Level store controller: bank access, read mux, update adders and the zeroing of cleared words.
module level_store
  import lappet_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // EVENT AT E5
  input  logic               e5_access,
  input  logic [4:0]         e5_slot,
  input  logic               e5_side,
  input  logic [8:0]         e5_tick,
  input  logic [26:0]        e5_quantity_delta,
  input  logic [12:0]        e5_count_delta,

  // RANK AT E6
  input  logic               e6_top10,
  input  logic               e6_has11,
  input  logic [8:0]         e6_tick11,

  // BANKS
  output logic [15:0]        bank_ce,
  output logic [15:0]        bank_we,
  output logic [15:0][10:0]  bank_addr,
  output logic [15:0][38:0]  bank_wdata,
  input  logic [15:0][38:0]  bank_rdata,

  // OUTCOME, registered at E8
  output logic               e8_change,
  output logic               e8_set,
  output logic               e8_applied,
  output logic               e8_insert,
  output logic               e8_removal,
  output logic [3:0]         e8_cause,
  output logic [25:0]        e8_quantity,
  output logic [11:0]        e8_count,
  output logic [38:0]        e8_moved_word,

  output logic               cnt_leftover,

  // ZEROING FOR A CLEAR
  input  logic               zero_start,
  input  logic               zero_all,
  input  logic [4:0]         zero_slot,
  output logic               zero_done
);

  // E6 REGISTER
  logic        e6_access;
  logic [10:0] e6_addr;
  logic [3:0]  e6_bank;
  logic [26:0] e6_quantity_delta;
  logic [12:0] e6_count_delta;
  logic        e6_clock;
  logic        moved_read;          // tick11 read at E7
  logic [10:0] moved_addr;
  logic [3:0]  moved_bank;

  clock_gate u_e6_gate (
    .clk       (clk),
    .enable    (e5_access),
    .scan_en   (scan_en),
    .gated_clk (e6_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e6_access <= 1'b0;
    end else begin
      e6_access <= e5_access;
    end
  end

  always_ff @(posedge e6_clock) begin
    e6_addr <= {e5_slot, e5_side, e5_tick[8:4]};
    e6_bank <= e5_tick[3:0];
    e6_quantity_delta <= e5_quantity_delta;
    e6_count_delta <= e5_count_delta;
  end

  // A removal in the top ten may promote the eleventh level, so read its word while the own word is still unknown
  assign moved_read = e6_access & e6_count_delta[12] & e6_top10 & e6_has11;
  assign moved_addr = {e6_addr[10:5], e6_tick11[8:4]};
  assign moved_bank = e6_tick11[3:0];

  // READ MUX
  // A one-hot select is registered beside every bank and the read data is ORed towards each half's E7 register.
  // A binary select would have to reach all 624 mux inputs along the row within the read cycle.
  // Banks 2n and 2n+1 face each other across one channel, so their words are combined there first.
  logic [15:0]      read_select;
  logic [7:0][38:0] pair_read;
  logic [1:0][38:0] half_read;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      read_select[bank] <= moved_read ? (moved_bank == bank[3:0]) : (e5_tick[3:0] == bank[3:0]);
    end
  end

  always_comb begin
    half_read = '0;
    for (int pair = 0; pair < 8; pair++) begin
      pair_read[pair] = (bank_rdata[2 * pair] & {39{read_select[2 * pair]}})
                      | (bank_rdata[2 * pair + 1] & {39{read_select[2 * pair + 1]}});
      half_read[pair / 4] = half_read[pair / 4] | pair_read[pair];
    end
  end

  // UPDATE, ONE COPY PER HALF ROW
  // Each half of the row of banks has its own E7 register and adders, placed over it, so the write data reaches eight banks.
  // A copy with no event drives a zero word, which is what the zeroing of a cleared slot writes in that half.
  logic             e7_access;
  logic             e7_moved;
  logic [1:0]       half_access;
  logic [1:0][10:0] half_addr;
  logic [1:0][2:0]  half_bank;
  logic [1:0][38:0] half_word;
  logic [1:0]       half_error;
  logic [1:0][3:0]  half_cause;
  logic [1:0]       half_insert;
  logic [1:0]       half_removal;
  logic [1:0]       half_leftover;
  logic [1:0][25:0] half_quantity;
  logic [1:0][11:0] half_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      e7_moved <= 1'b0;
    end else begin
      e7_moved <= moved_read;
    end
  end

  assign e7_access = |half_access;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        load;
    logic        access;
    logic        clock;
    logic [10:0] addr;
    logic [2:0]  bank;
    logic [38:0] word;
    logic [26:0] quantity_delta;
    logic [12:0] count_delta;
    logic [12:0] count_negated;
    logic        delta_parity;
    logic [25:0] old_quantity;
    logic [11:0] old_count;
    logic [27:0] quantity_sum;
    logic [13:0] count_sum;
    logic [25:0] quantity_carries;
    logic [11:0] count_carries;
    logic        word_error;
    logic        empty_error;
    logic        underflow;
    logic        overflow;
    logic        insert;
    logic        removal;
    logic        new_parity;

    assign load = e6_access & (e6_bank[3] == half[0]);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (clock)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        access <= 1'b0;
      end else begin
        access <= load;
      end
    end

    always_ff @(posedge clock) begin
      addr <= e6_addr;
      bank <= e6_bank[2:0];
      word <= half_read[half];
      quantity_delta <= e6_quantity_delta;
      count_delta <= e6_count_delta;
      count_negated <= 13'd0 - e6_count_delta;
      delta_parity <= ^{e6_quantity_delta[25:0], e6_count_delta[11:0]};
    end

    assign old_quantity = word[25:0];
    assign old_count = word[37:26];

    assign quantity_sum = {2'b00, old_quantity} + {quantity_delta[26], quantity_delta};
    assign count_sum = {2'b00, old_count} + {count_delta[12], count_delta};

    assign word_error = ^word;
    assign empty_error = (old_count == 12'd0) & (count_delta[12] | (count_delta == 13'd0));
    assign underflow = quantity_sum[27] | count_sum[13];
    assign overflow = quantity_sum[26] | count_sum[12];

    // For an event without error the count reaches zero exactly when the old count equals the negated delta.
    // The comparison runs beside the adder, so the zero word does not wait for the count sum.
    assign insert = old_count == 12'd0;
    assign removal = {1'b0, old_count} == count_negated;

    // Parity of the sum from the stored parity, the delta's parity and the carries.
    // This holds only for a stored word with good parity, which is the only word that is written back.
    assign quantity_carries = quantity_sum[25:0] ^ old_quantity ^ quantity_delta[25:0];
    assign count_carries = count_sum[11:0] ^ old_count ^ count_delta[11:0];
    assign new_parity = word[38] ^ delta_parity ^ (^quantity_carries) ^ (^count_carries);

    assign half_access[half] = access;
    assign half_addr[half] = addr;
    assign half_bank[half] = bank;
    assign half_word[half] = (access & ~removal) ? {new_parity, count_sum[11:0], quantity_sum[25:0]} : 39'd0;
    assign half_error[half] = word_error | empty_error | underflow | overflow;
    assign half_insert[half] = insert;
    assign half_removal[half] = removal;
    assign half_leftover[half] = removal & (quantity_sum[25:0] != 26'd0);
    assign half_quantity[half] = quantity_sum[25:0];
    assign half_count[half] = count_sum[11:0];

    always_comb begin
      if (word_error) begin
        half_cause[half] = CAUSE_LEVEL_PARITY;
      end else if (empty_error) begin
        half_cause[half] = CAUSE_EMPTY_LEVEL;
      end else if (underflow) begin
        half_cause[half] = CAUSE_UNDERFLOW;
      end else if (overflow) begin
        half_cause[half] = CAUSE_OVERFLOW;
      end else begin
        half_cause[half] = 4'd0;
      end
    end
  end

  // E8 REGISTER
  logic upper;
  logic applied;
  logic e8_clock;
  logic moved_clock;

  assign upper = half_access[1];
  assign applied = e7_access & ~half_error[upper];

  clock_gate u_e8_gate (
    .clk       (clk),
    .enable    (e7_access),
    .scan_en   (scan_en),
    .gated_clk (e8_clock)
  );

  clock_gate u_moved_gate (
    .clk       (clk),
    .enable    (e7_moved),
    .scan_en   (scan_en),
    .gated_clk (moved_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e8_change <= 1'b0;
      e8_set <= 1'b0;
      e8_applied <= 1'b0;
      cnt_leftover <= 1'b0;
    end else begin
      e8_change <= applied & (half_insert[upper] | half_removal[upper]);
      e8_set <= half_insert[upper];
      e8_applied <= applied;
      cnt_leftover <= applied & half_leftover[upper];
    end
  end

  always_ff @(posedge e8_clock) begin
    e8_insert <= half_insert[upper];
    e8_removal <= half_removal[upper];
    e8_cause <= half_cause[upper];
    e8_quantity <= half_quantity[upper];
    e8_count <= half_count[upper];
  end

  always_ff @(posedge moved_clock) begin
    e8_moved_word <= half_read[0] | half_read[1];
  end

  // ZEROING
  // Every bank keeps its own pointer and writes a zero word in each cycle that no event uses the bank.
  // Events of other slots go on during a clear of one slot, so a common pointer could stall for ever.
  logic [15:0]       zero_active;
  logic [15:0][10:0] zero_pointer;
  logic              zero_whole;
  logic [4:0]        zero_slot_held;
  logic [15:0]       bank_busy;
  logic [15:0]       zero_write;
  logic [15:0]       event_write;
  logic              zero_running;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_busy[bank] = (e5_access & (e5_tick[3:0] == bank[3:0]))
                      | (moved_read & (moved_bank == bank[3:0]))
                      | half_access[bank / 8];
    end
  end

  assign zero_write = zero_active & ~bank_busy;

  always_ff @(posedge clk) begin
    if (zero_start) begin
      zero_whole <= zero_all;
      zero_slot_held <= zero_slot;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_zero
    logic last;

    assign last = zero_whole ? (zero_pointer[bank] == 11'd2047) : (zero_pointer[bank][5:0] == 6'd63);

    always_ff @(posedge clk) begin
      if (rst) begin
        zero_active[bank] <= 1'b0;
      end else if (zero_start) begin
        zero_active[bank] <= 1'b1;
      end else if (zero_write[bank] & last) begin
        zero_active[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (zero_start) begin
        zero_pointer[bank] <= 11'd0;
      end else if (zero_write[bank]) begin
        zero_pointer[bank] <= zero_pointer[bank] + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_running <= 1'b0;
      zero_done <= 1'b0;
    end else begin
      zero_running <= |zero_active;
      zero_done <= zero_running & ~(|zero_active);
    end
  end

  // BANK PORTS
  // At most one event access reaches the banks at any edge, because events are at least three cycles apart
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      event_write[bank] = half_access[bank / 8] & (half_bank[bank / 8] == bank[2:0]);
      bank_ce[bank] = bank_busy[bank] | zero_write[bank];
      bank_we[bank] = (event_write[bank] & ~half_error[bank / 8]) | zero_write[bank];
      if (e5_access & (e5_tick[3:0] == bank[3:0])) begin
        bank_addr[bank] = {e5_slot, e5_side, e5_tick[8:4]};
      end else if (moved_read & (moved_bank == bank[3:0])) begin
        bank_addr[bank] = moved_addr;
      end else if (event_write[bank]) begin
        bank_addr[bank] = half_addr[bank / 8];
      end else if (zero_whole) begin
        bank_addr[bank] = zero_pointer[bank];
      end else begin
        bank_addr[bank] = {zero_slot_held, zero_pointer[bank][5:0]};
      end
      bank_wdata[bank] = half_word[bank / 8];
    end
  end

endmodule
