// Handshake synchronizers between the control and core clocks.
module ctl_sync (
  input  logic ctl_clk,
  input  logic request,          // ctl_clk flop
  output logic ack_seen,         // ctl_clk
  output logic core_reset_seen,  // ctl_clk
  input  logic clk,
  input  logic rst,
  output logic core_req,         // clk
  input  logic core_ack          // clk flop
);

  logic core_in_reset;

  // Core reset indication, a flop of its own to keep the reset tree out of the crossing
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // INTO THE CORE
  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (core_req)
  );

  // INTO THE CONTROL DOMAIN
  sync_cell u_ack_sync (
    .clk (ctl_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  sync_cell u_reset_sync (
    .clk (ctl_clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

endmodule
