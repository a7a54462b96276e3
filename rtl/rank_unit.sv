// Occupancy bitmap and the four rank stages that place every event in its book.
module rank_unit #(
  parameter int TICKS = 512
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       e0_read,
  input  logic [4:0] e0_slot,
  input  logic       e0_side,
  input  logic [8:0] e2_tick,
  input  logic       e8_change,
  input  logic       e8_set,
  input  logic       clr_start,
  input  logic       clr_all,
  input  logic [4:0] clr_slot,
  output logic       clr_done,
  output logic [3:0] e6_depth,
  output logic       e6_top10,
  output logic       e6_has10,
  output logic       e6_has11,
  output logic [8:0] e6_tick10,
  output logic [8:0] e6_tick11
);

  localparam int GROUPS = TICKS / 32;
  localparam int UPPER = TICKS - 256;            // ticks held by the upper macro

  // Rank position 0 is the best level, which is the top tick of a bid book and the bottom tick of
  // an ask book. The mapping is its own inverse.
  function automatic logic [8:0] rank_position(input logic [8:0] tick, input logic side);
    return side ? tick : 9'(TICKS - 1) - tick;
  endfunction

  // STAGE RECORDS
  logic [4:1] valid;
  logic [4:0] slot [1:8];
  logic       side [1:8];
  logic [8:0] tick [3:8];
  logic [8:0] position [3:5];
  logic       image [5:8];                       // image register of the event
  logic [8:0] own_position;
  logic       image_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid[1] <= e0_read;
      for (int stage = 2; stage <= 4; stage++) begin
        valid[stage] <= valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot[1] <= e0_slot;
    side[1] <= e0_side;
    for (int stage = 2; stage <= 8; stage++) begin
      slot[stage] <= slot[stage - 1];
      side[stage] <= side[stage - 1];
    end
    tick[3] <= e2_tick;
    for (int stage = 4; stage <= 8; stage++) begin
      tick[stage] <= tick[stage - 1];
    end
    position[3] <= own_position;
    position[4] <= position[3];
    position[5] <= position[4];
    image[5] <= image_next;
    for (int stage = 6; stage <= 8; stage++) begin
      image[stage] <= image[stage - 1];
    end
  end

  // LIVE CHANGE
  // e8_change belongs to the event in stage 8. Its row is compared with the row of the event in
  // each earlier stage.
  logic [8:0] change_position;
  logic       change_row [1:5];

  assign change_position = rank_position(tick[8], side[8]);

  always_comb begin
    for (int stage = 1; stage <= 5; stage++) begin
      change_row[stage] = e8_change && slot[8] == slot[stage] && side[8] == side[stage];
    end
  end

  // IMAGES AND PENDING WRITES
  // Each event keeps an image of the half-row that holds its tick from E5, and the image waits as
  // the pending write after the event's own change. Events are three cycles apart and the write
  // goes out within two cycles, so two image registers and one pending write suffice.
  logic [1:0][255:0] image_bits;
  logic [4:0]        image_slot [2];
  logic              image_side [2];
  logic              image_half [2];
  logic [1:0]        pending;
  logic [1:0]        image_load;
  logic [1:0]        image_patch;
  logic [1:0]        image_enable;
  logic [1:0]        image_clock;
  logic [255:0]      load_bits;
  logic              pending_write;
  logic              write_index;
  logic              late_valid;
  logic [8:0]        late_tick;
  logic              late_set;
  logic [TICKS-1:0]  row;

  // Image loaded at E5 from the event's half of the row, with a change registered at E3 or E4
  always_comb begin
    logic       apply;
    logic [8:0] change_tick;
    logic       change_set;
    logic [8:0] natural;
    apply = late_valid || change_row[4];
    change_tick = late_valid ? late_tick : tick[8];
    change_set = late_valid ? late_set : e8_set;
    for (int b = 0; b < 256; b++) begin
      natural = {tick[4][8], 8'(b)};
      if (apply && change_tick == natural) begin
        load_bits[b] = change_set;
      end else if (int'(natural) < TICKS) begin
        load_bits[b] = row[rank_position(natural, side[4])];
      end else begin
        load_bits[b] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      image_load[index] = valid[4] && image_next == 1'(index);
      image_patch[index] = e8_change && image_slot[index] == slot[8] && image_side[index] == side[8]
                           && image_half[index] == tick[8][8];
      image_enable[index] = image_load[index] || image_patch[index];
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_image
    clock_gate u_gate (
      .clk       (clk),
      .enable    (image_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (image_clock[index])
    );

    logic [255:0] stored;

    always_ff @(posedge image_clock[index]) begin
      if (image_load[index]) begin
        stored <= load_bits;
      end else begin
        stored[tick[8][7:0]] <= e8_set;
      end
    end

    assign image_bits[index] = stored;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (image_load[index]) begin
        image_slot[index] <= slot[4];
        image_side[index] <= side[4];
        image_half[index] <= tick[4][8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      image_next <= 1'b0;
    end else if (valid[4]) begin
      image_next <= !image_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (e8_change && image[8] == 1'(index)) begin
          pending[index] <= 1'b1;
        end else if (pending_write && write_index == 1'(index)) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  // CLEAR
  // Zeros go to both macros at once, in cycles without an E1 read and only while no image is
  // pending. A pending image of the cleared slot is therefore written before the zeros and can
  // never restore its bits after them, and no change of that slot arrives once the clear starts.
  logic       clearing;
  logic       clear_every;
  logic [5:0] clear_address;
  logic       clear_write;

  assign pending_write = !e0_read && pending != 2'b00;
  assign write_index = !pending[0];
  assign clear_write = clearing && !e0_read && pending == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clr_done <= 1'b0;
    end else begin
      clr_done <= 1'b0;
      if (clr_start) begin
        clearing <= 1'b1;
      end else if (clear_write && (clear_every ? clear_address == 6'd63 : clear_address[0])) begin
        clearing <= 1'b0;
        clr_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clr_start) begin
      clear_every <= clr_all;
      clear_address <= clr_all ? 6'd0 : {clr_slot, 1'b0};
    end else if (clear_write) begin
      clear_address <= clear_address + 6'd1;
    end
  end

  // BITMAP MACROS
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][5:0]   macro_address;
  logic [1:0][255:0] macro_wdata;
  logic [1:0][255:0] macro_rdata;

  for (genvar half = 0; half < 2; half++) begin : g_macro
    always_comb begin
      macro_ce[half] = e0_read || clear_write || (pending_write && image_half[write_index] == 1'(half));
      macro_we[half] = !e0_read;
      if (e0_read) begin
        macro_address[half] = {e0_slot, e0_side};
      end else if (pending_write) begin
        macro_address[half] = {image_slot[write_index], image_side[write_index]};
      end else begin
        macro_address[half] = clear_address;
      end
      macro_wdata[half] = pending_write ? image_bits[write_index] : '0;
      if (half == 1) begin
        for (int b = UPPER; b < 256; b++) begin
          macro_wdata[half][b] = 1'b0;
        end
      end
    end

    bitmap_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[half]),
      .we      (macro_we[half]),
      .addr    (macro_address[half]),
      .wdata   (macro_wdata[half]),
      .rdata   (macro_rdata[half])
    );
  end

  // ROW AT E2
  // The row comes from the pending image when it is for this half-row, or else from the macro.
  // A change registered at E1 is not yet in either, so it is merged here.
  logic [1:0][255:0] read_half;
  logic [TICKS-1:0]  natural_row;
  logic [TICKS-1:0]  ordered_row;
  logic [TICKS-1:0]  row_base;
  logic [TICKS-1:0]  row_next;
  logic              early;
  logic              row_merge;
  logic              row_enable;
  logic              row_clock;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      read_half[half] = macro_rdata[half];
      for (int index = 0; index < 2; index++) begin
        if (pending[index] && image_slot[index] == slot[1] && image_side[index] == side[1]
            && image_half[index] == 1'(half)) begin
          read_half[half] = image_bits[index];
        end
      end
    end
  end

  assign natural_row = {read_half[1][UPPER-1:0], read_half[0]};

  always_comb begin
    for (int p = 0; p < TICKS; p++) begin
      ordered_row[p] = side[1] ? natural_row[p] : natural_row[TICKS - 1 - p];
    end
  end

  // A change registered at E2 is patched into the row at E3, after the group counts have taken
  // the row as read.
  assign early = valid[2] && change_row[2];
  assign row_merge = valid[1] ? change_row[1] : early;
  assign row_base = valid[1] ? ordered_row : row;
  assign row_enable = valid[1] || early;

  always_comb begin
    for (int p = 0; p < TICKS; p++) begin
      row_next[p] = (row_merge && change_position == 9'(p)) ? e8_set : row_base[p];
    end
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_enable),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row <= row_next;
  end

  // RANK STAGE 1, E3
  logic [GROUPS-1:0][5:0]  group_count_next;
  logic [GROUPS-1:0][5:0]  group_count;
  logic [31:0]             own_word;
  logic [31:0]             masked_next;
  logic [31:0]             masked;
  logic                    early_flag;
  logic                    early_set;
  logic [3:0]              early_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_count
    popcount #(
      .WIDTH       (32),
      .COUNT_WIDTH (6)
    ) u_count (
      .bits  (row[32 * g +: 32]),
      .count (group_count_next[g])
    );
  end

  assign own_position = rank_position(e2_tick, side[2]);

  // Own group word with the E2 change, masked to the levels ahead of the tick
  always_comb begin
    own_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      own_word = own_word | ({32{own_position[8:5] == 4'(g)}} & row[32 * g +: 32]);
    end
    if (early && change_position[8:5] == own_position[8:5]) begin
      own_word[change_position[4:0]] = e8_set;
    end
    for (int j = 0; j < 32; j++) begin
      masked_next[j] = own_word[j] && 5'(j) < own_position[4:0];
    end
  end

  always_ff @(posedge clk) begin
    group_count <= group_count_next;
    masked <= masked_next;
    early_flag <= early;
    early_set <= e8_set;
    early_group <= change_position[8:5];
  end

  // RANK STAGE 2, E4
  logic [5:0]                 masked_count_next;
  logic [5:0]                 masked_count;
  logic [3:0][GROUPS-1:0]     hot_next;
  logic [3:0][GROUPS-1:0]     hot;
  logic [GROUPS:0][3:0]       ahead_next;
  logic [GROUPS:0][3:0]       ahead;
  logic [GROUPS-1:0][2:0][3:0] cumulative_next;
  logic [GROUPS-1:0][2:0][3:0] cumulative;

  popcount #(
    .WIDTH       (32),
    .COUNT_WIDTH (6)
  ) u_masked_count (
    .bits  (masked),
    .count (masked_count_next)
  );

  rank_prefix #(
    .GROUPS (GROUPS)
  ) u_prefix (
    .count       (group_count),
    .early       (early_flag),
    .early_set   (early_set),
    .early_group (early_group),
    .hot         (hot_next),
    .ahead       (ahead_next)
  );

  // Byte counts of the patched row, for the selection inside a group
  for (genvar g = 0; g < GROUPS; g++) begin : g_byte_count
    logic [2:0][3:0] byte_count;
    logic [4:0]      two_bytes;
    logic [4:0]      three_bytes;

    for (genvar b = 0; b < 3; b++) begin : g_byte
      popcount #(
        .WIDTH       (8),
        .COUNT_WIDTH (4)
      ) u_count (
        .bits  (row[32 * g + 8 * b +: 8]),
        .count (byte_count[b])
      );
    end

    assign two_bytes = {1'b0, byte_count[0]} + {1'b0, byte_count[1]};
    assign three_bytes = two_bytes + {1'b0, byte_count[2]};
    assign cumulative_next[g][0] = byte_count[0];
    assign cumulative_next[g][1] = two_bytes[4] ? 4'd15 : two_bytes[3:0];
    assign cumulative_next[g][2] = three_bytes[4] ? 4'd15 : three_bytes[3:0];
  end

  always_ff @(posedge clk) begin
    masked_count <= masked_count_next;
    hot <= hot_next;
    ahead <= ahead_next;
    cumulative <= cumulative_next;
  end

  // RANK STAGE 3, E5
  logic [3:0][8:0] candidate_next;
  logic [3:0][8:0] candidate;
  logic [3:0]      better;
  logic [5:0]      depth_sum;
  logic [3:0]      depth;
  logic [3:0]      total;

  for (genvar k = 0; k < 4; k++) begin : g_select
    rank_select #(
      .GROUPS (GROUPS),
      .LEVEL  (9 + k)
    ) u_select (
      .hot        (hot[k]),
      .row        (row),
      .cumulative (cumulative),
      .ahead      (ahead[GROUPS-1:0]),
      .position   (candidate_next[k])
    );
  end

  always_comb begin
    better = '0;
    for (int g = 0; g < GROUPS; g++) begin
      better = better | ({4{position[4][8:5] == 4'(g)}} & ahead[g]);
    end
  end

  assign depth_sum = 6'd1 + 6'(better) + masked_count;

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
    depth <= (depth_sum > 6'd15) ? 4'd15 : depth_sum[3:0];
    total <= ahead[GROUPS];
  end

  // LATE CHANGE
  // The previous event's change can arrive after E2 (spacing 3 to 5). One registered at E3 or E4
  // is held here until E6, and one registered at E5 is used as it arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else if (valid[3]) begin
      late_valid <= change_row[3];
    end else if (valid[4] && change_row[4]) begin
      late_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((valid[3] && change_row[3]) || (valid[4] && change_row[4])) begin
      late_tick <= tick[8];
      late_set <= e8_set;
    end
  end

  // RANK STAGE 4, E6
  // An insert moves the candidates down by one from its position, a removal moves them up, so
  // the tenth and eleventh levels are chosen among the ninth to twelfth.
  logic       late_apply;
  logic [8:0] late_position;
  logic       late_insert;
  logic [2:0] exists;
  logic [2:0] behind;
  logic [2:1] reaches;                           // the removed level is candidate k or ahead of it
  logic       ahead_of_own;
  logic [4:0] corrected_depth;
  logic [4:0] corrected_total;
  logic [8:0] tenth;
  logic [8:0] eleventh;

  assign late_apply = late_valid || change_row[5];
  assign late_position = late_valid ? rank_position(late_tick, side[5]) : change_position;
  assign late_insert = late_valid ? late_set : e8_set;
  assign ahead_of_own = late_position < position[5];

  // A missing candidate counts as behind any change
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      exists[k] = total >= 4'(9 + k);
      behind[k] = !exists[k] || late_position < candidate[k];
    end
    for (int k = 1; k < 3; k++) begin
      reaches[k] = late_position <= candidate[k];
    end
  end

  always_comb begin
    corrected_depth = {1'b0, depth};
    corrected_total = {1'b0, total};
    tenth = candidate[1];
    eleventh = candidate[2];
    if (late_apply && late_insert) begin
      corrected_total = corrected_total + 5'd1;
      if (ahead_of_own) begin
        corrected_depth = corrected_depth + 5'd1;
      end
      tenth = behind[0] ? candidate[0] : behind[1] ? late_position : candidate[1];
      eleventh = behind[1] ? candidate[1] : behind[2] ? late_position : candidate[2];
    end else if (late_apply) begin
      corrected_total = corrected_total - 5'd1;
      if (ahead_of_own) begin
        corrected_depth = corrected_depth - 5'd1;
      end
      tenth = reaches[1] ? candidate[2] : candidate[1];
      eleventh = reaches[2] ? candidate[3] : candidate[2];
    end
  end

  always_ff @(posedge clk) begin
    e6_depth <= corrected_depth[3:0];
    e6_top10 <= corrected_depth <= 5'd10;
    e6_has10 <= corrected_total >= 5'd10;
    e6_has11 <= corrected_total >= 5'd11;
    e6_tick10 <= rank_position(tenth, side[5]);
    e6_tick11 <= rank_position(eleventh, side[5]);
  end

endmodule
