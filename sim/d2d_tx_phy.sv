// Behavioural model of the die-to-die transmit PHY.
module d2d_tx_phy (
  input  logic         clk,
  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  output logic         link_up,
  output logic [7:0]   lane,
  output logic         fclk
);

  import lappet_sim_pkg::*;

  // CAPTURE
  always @(posedge clk) begin
    link_up <= phy_link_request;
    if (tx_valid && link_up) begin
      phy_record_data.push_back(tx_data);
      phy_record_time.push_back($realtime / 1.0ns);
    end else if (tx_valid) begin
      phy_dropped++;
    end
  end

  // LANES
  // Each lane carries a parity fold of its sixteen bits of the last word sent, so the ports toggle.
  always @(posedge clk) begin
    if (tx_valid && link_up) begin
      for (int index = 0; index < 8; index++) begin
        lane[index] <= ^tx_data[16 * index +: 16];
      end
    end
  end

  assign fclk = clk & link_up;

endmodule
