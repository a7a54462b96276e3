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
  logic [3:0]  read_bank;
  logic [38:0] read_word;

  always_ff @(posedge clk) begin
    read_bank <= moved_read ? moved_bank : e5_tick[3:0];
  end

  assign read_word = bank_rdata[read_bank];

  // E7 REGISTER
  logic        e7_access;
  logic        e7_moved;
  logic [10:0] e7_addr;
  logic [3:0]  e7_bank;
  logic [38:0] e7_word;
  logic [26:0] e7_quantity_delta;
  logic [12:0] e7_count_delta;
  logic        e7_delta_parity;
  logic        e7_clock;

  clock_gate u_e7_gate (
    .clk       (clk),
    .enable    (e6_access),
    .scan_en   (scan_en),
    .gated_clk (e7_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e7_access <= 1'b0;
      e7_moved <= 1'b0;
    end else begin
      e7_access <= e6_access;
      e7_moved <= moved_read;
    end
  end

  always_ff @(posedge e7_clock) begin
    e7_addr <= e6_addr;
    e7_bank <= e6_bank;
    e7_word <= read_word;
    e7_quantity_delta <= e6_quantity_delta;
    e7_count_delta <= e6_count_delta;
    e7_delta_parity <= ^{e6_quantity_delta[25:0], e6_count_delta[11:0]};
  end

  // UPDATE
  logic [25:0] old_quantity;
  logic [11:0] old_count;
  logic        old_parity;
  logic [27:0] quantity_sum;
  logic [13:0] count_sum;
  logic [25:0] quantity_carries;
  logic [11:0] count_carries;
  logic        word_error;
  logic        empty_error;
  logic        underflow;
  logic        overflow;
  logic        late_error;
  logic        insert;
  logic        removal;
  logic        new_parity;
  logic [38:0] new_word;
  logic [3:0]  late_cause;

  assign old_quantity = e7_word[25:0];
  assign old_count = e7_word[37:26];
  assign old_parity = e7_word[38];

  assign quantity_sum = {2'b00, old_quantity} + {e7_quantity_delta[26], e7_quantity_delta};
  assign count_sum = {2'b00, old_count} + {e7_count_delta[12], e7_count_delta};

  assign word_error = ^e7_word;
  assign empty_error = (old_count == 12'd0) & (e7_count_delta[12] | (e7_count_delta == 13'd0));
  assign underflow = quantity_sum[27] | count_sum[13];
  assign overflow = quantity_sum[26] | count_sum[12];
  assign late_error = word_error | empty_error | underflow | overflow;

  assign insert = old_count == 12'd0;
  assign removal = count_sum[11:0] == 12'd0;

  // Parity of the sum from the stored parity, the delta's parity and the carries, so no tree follows the adder's sum.
  // This holds only for a stored word with good parity, which is the only word that is written back.
  assign quantity_carries = quantity_sum[25:0] ^ old_quantity ^ e7_quantity_delta[25:0];
  assign count_carries = count_sum[11:0] ^ old_count ^ e7_count_delta[11:0];
  assign new_parity = old_parity ^ e7_delta_parity ^ (^quantity_carries) ^ (^count_carries);

  // A removal writes an empty word
  assign new_word = removal ? 39'd0 : {new_parity, count_sum[11:0], quantity_sum[25:0]};

  always_comb begin
    if (word_error) begin
      late_cause = CAUSE_LEVEL_PARITY;
    end else if (empty_error) begin
      late_cause = CAUSE_EMPTY_LEVEL;
    end else if (underflow) begin
      late_cause = CAUSE_UNDERFLOW;
    end else if (overflow) begin
      late_cause = CAUSE_OVERFLOW;
    end else begin
      late_cause = 4'd0;
    end
  end

  // E8 REGISTER
  logic e8_clock;
  logic moved_clock;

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
      e8_change <= e7_access & ~late_error & (insert | removal);
      e8_set <= insert;
      e8_applied <= e7_access & ~late_error;
      cnt_leftover <= e7_access & ~late_error & removal & (quantity_sum[25:0] != 26'd0);
    end
  end

  always_ff @(posedge e8_clock) begin
    e8_insert <= insert;
    e8_removal <= removal;
    e8_cause <= late_cause;
    e8_quantity <= quantity_sum[25:0];
    e8_count <= count_sum[11:0];
  end

  always_ff @(posedge moved_clock) begin
    e8_moved_word <= read_word;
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
  logic              zero_running;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_busy[bank] = (e5_access & (e5_tick[3:0] == bank[3:0]))
                      | (moved_read & (moved_bank == bank[3:0]))
                      | (e7_access & (e7_bank == bank[3:0]));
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
      bank_ce[bank] = bank_busy[bank] | zero_write[bank];
      bank_we[bank] = (e7_access & (e7_bank == bank[3:0]) & ~late_error) | zero_write[bank];
      if (e5_access & (e5_tick[3:0] == bank[3:0])) begin
        bank_addr[bank] = {e5_slot, e5_side, e5_tick[8:4]};
      end else if (moved_read & (moved_bank == bank[3:0])) begin
        bank_addr[bank] = moved_addr;
      end else if (e7_access & (e7_bank == bank[3:0])) begin
        bank_addr[bank] = e7_addr;
      end else if (zero_whole) begin
        bank_addr[bank] = zero_pointer[bank];
      end else begin
        bank_addr[bank] = {zero_slot_held, zero_pointer[bank][5:0]};
      end
      bank_wdata[bank] = zero_write[bank] ? 39'd0 : new_word;
    end
  end

endmodule
