// Rank position of one of the ninth to twelfth levels, found inside the group that holds it.
module rank_select #(
  parameter int GROUPS = 16,
  parameter int LEVEL = 9
) (
  input  logic [GROUPS-1:0]           hot,         // one-hot group of the level, none when it does not exist
  input  logic [GROUPS-1:0][31:0]     row,         // in rank order
  input  logic [GROUPS-1:0][2:0][3:0] cumulative,  // levels in the first one, two and three bytes of each group
  input  logic [GROUPS-1:0][3:0]      ahead,       // levels in the groups before each group
  output logic [8:0]                  position
);

  logic [31:0]     word;
  logic [2:0][3:0] counts;
  logic [3:0]      skipped;
  logic [3:0]      group;

  // GROUP WORD AND ITS COUNTS
  always_comb begin
    word = '0;
    counts = '0;
    skipped = '0;
    group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word = word | ({32{hot[g]}} & row[g]);
      counts = counts | ({12{hot[g]}} & cumulative[g]);
      skipped = skipped | ({4{hot[g]}} & ahead[g]);
      group = group | ({4{hot[g]}} & 4'(g));
    end
  end

  logic [3:0]      target;
  logic [3:0][4:0] remainder;
  logic [3:1]      reached;
  logic [3:0][2:0] bit_in_byte;

  assign target = 4'(LEVEL - 1) - skipped;

  // BYTE AND BIT
  // Every byte looks for the level as if it held it, and the borrow of each subtraction tells
  // which byte does, so the byte choice is made last.
  for (genvar b = 0; b < 4; b++) begin : g_byte
    if (b == 0) begin : g_first
      assign remainder[b] = {1'b0, target};
    end else begin : g_later
      assign remainder[b] = {1'b0, target} - {1'b0, counts[b - 1]};
    end

    if (b > 0) begin : g_reached
      assign reached[b] = !remainder[b][4];
    end

    always_comb begin
      logic [2:0] seen;
      seen = '0;
      bit_in_byte[b] = '0;
      for (int i = 0; i < 8; i++) begin
        if (word[8 * b + i] && seen == remainder[b][2:0]) begin
          bit_in_byte[b] = 3'(i);
        end
        seen = seen + 3'(word[8 * b + i]);
      end
    end
  end

  always_comb begin
    if (reached[3]) begin
      position = {group, 2'd3, bit_in_byte[3]};
    end else if (reached[2]) begin
      position = {group, 2'd2, bit_in_byte[2]};
    end else if (reached[1]) begin
      position = {group, 2'd1, bit_in_byte[1]};
    end else begin
      position = {group, 2'd0, bit_in_byte[0]};
    end
  end

endmodule
