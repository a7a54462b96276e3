// Control register port and its four-phase handshake into the core.
module ctl_port (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [15:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    PORT_IDLE,     // ready for ctl_req
    PORT_ISSUE,    // transfer held, request low until the core side is quiet
    PORT_REQUEST,  // request high, waiting for the acknowledge
    PORT_ACK,      // ctl_ack high
    PORT_GAP       // ctl_req ignored in the cycle after ctl_ack
  } port_state_t;

  port_state_t state;
  logic        request;
  logic        ack_seen;
  logic        core_reset_seen;
  logic        quiet;
  logic        accept;
  logic        done;

  // SYNCHRONIZERS
  ctl_sync u_sync (
    .ctl_clk         (ctl_clk),
    .request         (request),
    .ack_seen        (ack_seen),
    .core_reset_seen (core_reset_seen),
    .clk             (clk),
    .rst             (rst),
    .core_req        (core_req),
    .core_ack        (core_ack)
  );

  // QUIET CORE SIDE
  // The request rises only while the acknowledge is seen low and the core out of reset.
  // The minimum control reset keeps the request low for longer than the acknowledge of an abandoned transfer takes to fall.
  assign quiet = ~ack_seen & ~core_reset_seen;

  assign accept = (state == PORT_IDLE) & ctl_req;

  // A core reset seen before the acknowledge sends the transfer back to be issued again
  assign done = (state == PORT_REQUEST) & ack_seen & ~core_reset_seen;

  // HANDSHAKE
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      state <= PORT_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (ctl_req && quiet) begin
            state <= PORT_REQUEST;
            request <= 1'b1;
          end else if (ctl_req) begin
            state <= PORT_ISSUE;
          end
        end
        PORT_ISSUE: begin
          if (quiet) begin
            state <= PORT_REQUEST;
            request <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (core_reset_seen) begin
            state <= PORT_ISSUE;
            request <= 1'b0;
          end else if (ack_seen) begin
            state <= PORT_ACK;
            request <= 1'b0;
          end
        end
        PORT_ACK: begin
          state <= PORT_GAP;
        end
        PORT_GAP: begin
          state <= PORT_IDLE;
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // HELD TRANSFER
  // These flops stay unchanged while the core side can see the request, so the core samples them directly.
  always_ff @(posedge ctl_clk) begin
    if (accept) begin
      core_we <= ctl_we;
      core_addr <= ctl_addr;
      core_wdata <= ctl_wdata;
    end
  end

  // RESPONSE
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctl_ack <= 1'b0;
      ctl_rdata <= '0;
    end else begin
      ctl_ack <= done;
      ctl_rdata <= (done && !core_we) ? core_rdata : '0;
    end
  end

endmodule
