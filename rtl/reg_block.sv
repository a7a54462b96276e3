// Core-side register block: status, errors, counters, base loads and clear commands.
module reg_block
  import lappet_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        req_we,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [4:0]  cmd_slot,
  output logic [31:0] cmd_base,
  input  logic        cmd_taken,
  output logic        base_rd_valid,
  output logic [4:0]  base_rd_slot,
  input  logic        base_rd_done,
  input  logic [31:0] base_rd_data,
  input  logic        clear_busy,
  input  logic        link_up,
  input  logic        cnt_event,
  input  logic        cnt_sent,
  input  logic        cnt_dropped,
  input  logic        cnt_spacing,
  input  logic        cnt_error,
  input  logic        cnt_leftover,
  input  logic        cnt_sequence_parity,
  output logic        error_flag
);

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_SERVE,       // access decoded, served at the next edge
    REG_COMMAND,     // cmd_valid held for the sweep
    REG_BASE_READ,   // base_rd_valid held for the sweep
    REG_BASE_DROP,   // request withdrawn, read still owed by the sweep
    REG_ACK          // ack high until the request falls
  } reg_state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_STATUS,
    TARGET_ERRORS,
    TARGET_CLEAR,
    TARGET_COUNTER_RESET,
    TARGET_COUNTER,
    TARGET_BASE
  } target_t;

  reg_state_t  state;
  target_t     decoded_target;
  target_t     target;
  logic        write;
  logic [4:0]  index;           // slot of BASE, counter of the counter block
  logic [31:0] data;
  logic        capture;
  logic        serve_write;
  logic        errors_clear;
  logic        counters_clear;
  logic [4:0]  errors;
  logic [4:0]  errors_set;
  logic [6:0]  count_strobe;
  logic [31:0] counter [7];
  logic [31:0] counter_value;
  logic [31:0] read_value;

  // DECODE
  always_comb begin
    if (req_addr[15:5] == ADDR_BASE[15:5]) begin
      decoded_target = TARGET_BASE;
    end else begin
      unique case (req_addr)
        ADDR_ID:              decoded_target = TARGET_ID;
        ADDR_STATUS:          decoded_target = TARGET_STATUS;
        ADDR_ERRORS:          decoded_target = TARGET_ERRORS;
        ADDR_CLEAR:           decoded_target = TARGET_CLEAR;
        ADDR_COUNTER_RESET:   decoded_target = TARGET_COUNTER_RESET;
        ADDR_EVENTS,
        ADDR_RECORDS_SENT,
        ADDR_RECORDS_DROPPED,
        ADDR_SPACING_DROPS,
        ADDR_ERROR_RECORDS,
        ADDR_LEFTOVER,
        ADDR_SEQUENCE_PARITY: decoded_target = TARGET_COUNTER;
        default:              decoded_target = TARGET_NONE;
      endcase
    end
  end

  // The request fields are sampled only here, qualified by the synchronized request
  assign capture = (state == REG_IDLE) & req;

  always_ff @(posedge clk) begin
    if (capture) begin
      target <= decoded_target;
      write <= req_we;
      index <= req_addr[4:0];
      data <= req_wdata;
    end
  end

  // HANDSHAKE
  // A request withdrawn while the sweep still owes a command or a base read ends the transfer without ack.
  // The request is a ctl_clk level, so it is still high in REG_SERVE.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= REG_IDLE;
      ack <= 1'b0;
      cmd_valid <= 1'b0;
      base_rd_valid <= 1'b0;
    end else begin
      case (state)
        REG_IDLE: begin
          if (req) begin
            state <= REG_SERVE;
          end
        end
        REG_SERVE: begin
          if (write && (target == TARGET_CLEAR || target == TARGET_BASE)) begin
            state <= REG_COMMAND;
            cmd_valid <= 1'b1;
          end else if (!write && target == TARGET_BASE) begin
            state <= REG_BASE_READ;
            base_rd_valid <= 1'b1;
          end else begin
            state <= REG_ACK;
            ack <= 1'b1;
          end
        end
        REG_COMMAND: begin
          if (cmd_taken && req) begin
            state <= REG_ACK;
            ack <= 1'b1;
            cmd_valid <= 1'b0;
          end else if (cmd_taken || !req) begin
            state <= REG_IDLE;
            cmd_valid <= 1'b0;
          end
        end
        REG_BASE_READ: begin
          if (base_rd_done && req) begin
            state <= REG_ACK;
            ack <= 1'b1;
            base_rd_valid <= 1'b0;
          end else if (base_rd_done) begin
            state <= REG_IDLE;
            base_rd_valid <= 1'b0;
          end else if (!req) begin
            state <= REG_BASE_DROP;
          end
        end
        REG_BASE_DROP: begin
          if (base_rd_done) begin
            state <= REG_IDLE;
            base_rd_valid <= 1'b0;
          end
        end
        REG_ACK: begin
          if (!req) begin
            state <= REG_IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= REG_IDLE;
        end
      endcase
    end
  end

  // COMMANDS TO THE SWEEP
  assign cmd_kind = (target == TARGET_BASE) ? CMD_BASE_LOAD : (data[8] ? CMD_CLEAR_ALL : CMD_CLEAR_SLOT);
  assign cmd_slot = (target == TARGET_BASE) ? index : data[4:0];
  assign cmd_base = data;
  assign base_rd_slot = index;

  // ERRORS
  // A bit set in the cycle of its W1C write stays set.
  assign serve_write = (state == REG_SERVE) & write;
  assign errors_clear = serve_write & (target == TARGET_ERRORS);
  assign errors_set = {cnt_dropped, cnt_sequence_parity, cnt_leftover, cnt_spacing, cnt_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else if (errors_clear) begin
      errors <= (errors & ~data[4:0]) | errors_set;
    end else begin
      errors <= errors | errors_set;
    end
  end

  assign error_flag = |errors;

  // COUNTERS
  // COUNTER_RESET wins over an increment in the same cycle.
  assign counters_clear = serve_write & (target == TARGET_COUNTER_RESET);
  assign count_strobe = {cnt_sequence_parity, cnt_leftover, cnt_error, cnt_spacing, cnt_dropped, cnt_sent, cnt_event};

  always_ff @(posedge clk) begin
    for (int number = 0; number < 7; number++) begin
      if (rst || counters_clear) begin
        counter[number] <= '0;
      end else if (count_strobe[number]) begin
        counter[number] <= counter[number] + 32'd1;
      end
    end
  end

  // READ DATA
  always_comb begin
    unique case (index[2:0])
      3'd0:    counter_value = counter[0];
      3'd1:    counter_value = counter[1];
      3'd2:    counter_value = counter[2];
      3'd3:    counter_value = counter[3];
      3'd4:    counter_value = counter[4];
      3'd5:    counter_value = counter[5];
      default: counter_value = counter[6];
    endcase
  end

  always_comb begin
    unique case (target)
      TARGET_ID:      read_value = BLOCK_ID;
      TARGET_STATUS:  read_value = {29'd0, error_flag, link_up, clear_busy};
      TARGET_ERRORS:  read_value = {27'd0, errors};
      TARGET_COUNTER: read_value = counter_value;
      default:        read_value = '0;
    endcase
  end

  // Read data holds while ack is high
  always_ff @(posedge clk) begin
    if (state == REG_SERVE) begin
      ack_rdata <= read_value;
    end else if (state == REG_BASE_READ && base_rd_done) begin
      ack_rdata <= base_rd_data;
    end
  end

endmodule
