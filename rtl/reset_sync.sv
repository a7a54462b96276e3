// Reset synchronizer for one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic [1:0] release_stage;  // asynchronous assertion
  logic       assert_stage;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Two plain flops so that rst also asserts on a clock edge.
  // Every synchronous reset in the domain then sees it at the same edge.
  always_ff @(posedge clk) begin
    assert_stage <= ~release_stage[1];
    rst <= assert_stage;
  end

endmodule
