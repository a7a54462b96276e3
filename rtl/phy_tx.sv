// Output stage: records cross east and are launched to the PHY one per cycle.
module phy_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         e10_first_valid,
  input  logic         e10_second_valid,
  input  logic [127:0] e10_first,
  input  logic [127:0] e10_second,

  // PHY
  output logic [127:0] tx_data,
  output logic         tx_valid,
  input  logic         link_up,

  output logic         st_link_up,
  output logic         cnt_sent,
  output logic         cnt_dropped
);

  // E11 REGISTER
  logic         e11_first_valid;
  logic         e11_second_valid;
  logic [127:0] e11_first;
  logic [127:0] e11_second;
  logic         e11_clock;

  clock_gate u_e11_gate (
    .clk       (clk),
    .enable    (e10_first_valid),
    .scan_en   (scan_en),
    .gated_clk (e11_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e11_first_valid <= 1'b0;
      e11_second_valid <= 1'b0;
    end else begin
      e11_first_valid <= e10_first_valid;
      e11_second_valid <= e10_first_valid & e10_second_valid;
    end
  end

  always_ff @(posedge e11_clock) begin
    e11_first <= e10_first;
    e11_second <= e10_second;
  end

  // LAUNCH
  // The second record goes out from e11_second one cycle after the first.
  // No new pair is loaded in that cycle, because a clear record never follows a pair with two records directly.
  logic second_due;
  logic launch;
  logic link_sampled;
  logic launch_valid;
  logic out_clock;

  assign launch = e11_first_valid | second_due;

  always_ff @(posedge clk) begin
    link_sampled <= link_up;
    st_link_up <= link_sampled;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_due <= 1'b0;
      launch_valid <= 1'b0;
      cnt_sent <= 1'b0;
      cnt_dropped <= 1'b0;
    end else begin
      second_due <= e11_first_valid & e11_second_valid;
      launch_valid <= launch & link_sampled;
      cnt_sent <= launch & link_sampled;
      cnt_dropped <= launch & ~link_sampled;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    tx_data <= second_due ? e11_second : e11_first;
  end

  // Scan shift must not send
  assign tx_valid = launch_valid & ~scan_en;

endmodule
