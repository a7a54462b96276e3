// Number of set bits in a word of a power-of-two width, as a balanced adder tree.
module popcount #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = 6
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  if (WIDTH == 1) begin : g_bit
    assign count = COUNT_WIDTH'(bits);
  end else begin : g_split
    localparam int LOW = WIDTH / 2;

    logic [COUNT_WIDTH-2:0] low_count;
    logic [COUNT_WIDTH-2:0] high_count;

    popcount #(
      .WIDTH       (LOW),
      .COUNT_WIDTH (COUNT_WIDTH - 1)
    ) u_low (
      .bits  (bits[LOW-1:0]),
      .count (low_count)
    );

    popcount #(
      .WIDTH       (WIDTH - LOW),
      .COUNT_WIDTH (COUNT_WIDTH - 1)
    ) u_high (
      .bits  (bits[WIDTH-1:LOW]),
      .count (high_count)
    );

    assign count = COUNT_WIDTH'(low_count) + COUNT_WIDTH'(high_count);
  end

endmodule
