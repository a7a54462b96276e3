// Saturated prefix sums of the group counts and the groups that hold the ninth to twelfth levels.
module rank_prefix #(
  parameter int GROUPS = 16
) (
  input  logic [GROUPS-1:0][5:0] count,         // occupied levels per group, in rank order
  input  logic                   early,         // one change arrived after the row was read
  input  logic                   early_set,
  input  logic [3:0]             early_group,
  output logic [3:0][GROUPS-1:0] hot,           // group g holds level 9 + k in hot[k][g]
  output logic [GROUPS:0][3:0]   ahead          // levels in the groups before g, saturated at 15
);

  // A sum is kept as four low bits and a flag for 16 or more, so no level of the prefix spends
  // time on clamping. Only the thresholds 8 to 13 are ever compared.
  function automatic logic [4:0] add_flagged(input logic [4:0] left, input logic [4:0] right);
    logic [4:0] total;
    total = {1'b0, left[3:0]} + {1'b0, right[3:0]};
    return {left[4] | right[4] | total[4], total[3:0]};
  endfunction

  logic [4:0][GROUPS-1:0][4:0] sum;
  logic [GROUPS:0][4:0]        raw;
  logic [GROUPS:0][3:0]        clamped;
  logic [GROUPS:0]             raise;
  logic [GROUPS:0]             lower;
  logic [3:0][GROUPS:0]        below;

  // INCLUSIVE SUMS, FOUR LEVELS OF SPAN 1, 2, 4, 8
  for (genvar g = 0; g < GROUPS; g++) begin : g_sum
    assign sum[0][g] = {count[g][5] | count[g][4], count[g][3:0]};
    for (genvar level = 0; level < 4; level++) begin : g_level
      if (g >= (1 << level)) begin : g_add
        assign sum[level + 1][g] = add_flagged(sum[level][g], sum[level][g - (1 << level)]);
      end else begin : g_pass
        assign sum[level + 1][g] = sum[level][g];
      end
    end
  end

  // EARLY CHANGE
  // The counts come from the row as read, so the change moves every later sum by one. The
  // thresholds are moved instead of the sums to keep the adjustment off the prefix path.
  for (genvar g = 0; g <= GROUPS; g++) begin : g_threshold
    if (g == 0) begin : g_first
      assign raw[g] = 5'd0;
    end else begin : g_later
      assign raw[g] = sum[4][g - 1];
    end

    assign clamped[g] = raw[g][4] ? 4'd15 : raw[g][3:0];
    assign raise[g] = early && early_set && (int'(early_group) < g);
    assign lower[g] = early && !early_set && (int'(early_group) < g);

    for (genvar k = 0; k < 4; k++) begin : g_level
      assign below[k][g] = !raw[g][4] && raw[g][3:0] < (raise[g] ? 4'(8 + k) : lower[g] ? 4'(10 + k) : 4'(9 + k));
    end

    always_comb begin
      if (raise[g]) begin
        ahead[g] = (clamped[g] == 4'd15) ? 4'd15 : clamped[g] + 4'd1;
      end else if (lower[g]) begin
        ahead[g] = clamped[g] - 4'd1;
      end else begin
        ahead[g] = clamped[g];
      end
    end
  end

  // GROUP OF EACH LEVEL
  for (genvar k = 0; k < 4; k++) begin : g_hot
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign hot[k][g] = below[k][g] && !below[k][g + 1];
    end
  end

endmodule
