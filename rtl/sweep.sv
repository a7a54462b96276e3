// Sweep: commands, base store writes and reads, and the clears of one slot or all slots.
module sweep
  import lappet_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // COMMANDS
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [4:0]  cmd_slot,
  input  logic [31:0] cmd_base,
  output logic        cmd_taken,

  // BASE READS
  input  logic        base_rd_valid,
  input  logic [4:0]  base_rd_slot,
  output logic        base_rd_done,
  output logic [31:0] base_rd_data,

  // CLEAR STATE
  output logic        clear_busy,         // st_clear_busy
  output logic        init_active,
  output logic        clear_all,
  output logic [4:0]  clear_slot,

  // BASE STORE PORT
  output logic        base_request,
  output logic        base_we,
  output logic [4:0]  base_addr,
  output logic [45:0] base_wdata,
  input  logic        base_grant,
  input  logic [32:0] base_rdata,

  // RANK UNIT
  output logic        clr_start,
  input  logic        clr_done,

  // LEVEL STORE
  output logic        zero_start,
  input  logic        zero_done,

  // CLEAR RECORDS
  output logic        record_request,
  output logic        record_initial,
  output logic [4:0]  record_slot,
  input  logic        record_done
);

  typedef enum logic [2:0] {
    SWEEP_IDLE,     // commands taken here
    SWEEP_FLIGHT,   // events captured before the clear pass E8
    SWEEP_START,    // start the bitmap and level store zeroing
    SWEEP_ZERO,     // wait for both and for the base store
    SWEEP_RECORD,   // one clear record per slot, in slot order
    SWEEP_DRAIN,    // the last clear record reaches the PHY pins
    SWEEP_GAP       // st_clear_busy low for a cycle before the next clear
  } sweep_state_t;

  sweep_state_t state;
  logic [2:0]   wait_count;
  logic         rank_waiting;
  logic         zero_waiting;
  logic         base_write_pending;
  logic [31:0]  base_value;
  logic         base_init;           // base store words still being written as not loaded
  logic [4:0]   base_init_slot;
  logic         base_read_issued;
  logic         base_read;

  // COMMAND INTAKE
  assign cmd_taken = (state == SWEEP_IDLE) & cmd_valid;

  // CLEAR STATE MACHINE
  // Events captured up to two edges before the command edge are in flight until six edges after it.
  // The clear ends only after its last record has been launched, so every record of the clear precedes its end.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SWEEP_START;
      clear_busy <= 1'b1;
      init_active <= 1'b1;
      clear_all <= 1'b1;
      clear_slot <= 5'd0;
      wait_count <= 3'd0;
      record_request <= 1'b0;
      record_slot <= 5'd0;
    end else begin
      case (state)
        SWEEP_IDLE: begin
          if (cmd_valid) begin
            state <= SWEEP_FLIGHT;
            clear_busy <= 1'b1;
            clear_all <= cmd_kind == CMD_CLEAR_ALL;
            clear_slot <= cmd_slot;
            wait_count <= 3'd6;
          end
        end
        SWEEP_FLIGHT: begin
          if (wait_count == 3'd0) begin
            state <= SWEEP_START;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        SWEEP_START: begin
          state <= SWEEP_ZERO;
        end
        SWEEP_ZERO: begin
          if (~rank_waiting & ~zero_waiting & ~base_init & ~base_write_pending) begin
            state <= SWEEP_RECORD;
            record_request <= 1'b1;
            record_slot <= clear_all ? 5'd0 : clear_slot;
          end
        end
        SWEEP_RECORD: begin
          if (record_done) begin
            if (clear_all & (record_slot != 5'd31)) begin
              record_slot <= record_slot + 5'd1;
            end else begin
              state <= SWEEP_DRAIN;
              record_request <= 1'b0;
              wait_count <= 3'd1;
            end
          end
        end
        SWEEP_DRAIN: begin
          if (wait_count == 3'd0) begin
            state <= SWEEP_GAP;
            clear_busy <= 1'b0;
            init_active <= 1'b0;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        default: begin
          state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  assign record_initial = init_active;

  // ZEROING
  always_ff @(posedge clk) begin
    if (rst) begin
      clr_start <= 1'b0;
      zero_start <= 1'b0;
      rank_waiting <= 1'b0;
      zero_waiting <= 1'b0;
    end else begin
      clr_start <= state == SWEEP_START;
      zero_start <= state == SWEEP_START;
      if (state == SWEEP_START) begin
        rank_waiting <= 1'b1;
      end else if (clr_done) begin
        rank_waiting <= 1'b0;
      end
      if (state == SWEEP_START) begin
        zero_waiting <= 1'b1;
      end else if (zero_done) begin
        zero_waiting <= 1'b0;
      end
    end
  end

  // BASE STORE
  // Writes go first: the initial words as not loaded, then a loaded base.
  // A read waits for them, so it never returns power-up contents or a base older than its write.
  assign base_read = base_rd_valid & ~base_read_issued & ~base_init & ~base_write_pending;
  assign base_request = base_init | base_write_pending | base_read;
  assign base_we = base_init | base_write_pending;

  always_comb begin
    if (base_init) begin
      base_addr = base_init_slot;
      base_wdata = 46'd0;
    end else if (base_write_pending) begin
      base_addr = clear_slot;
      base_wdata = {12'd0, ~(^base_value), 1'b1, base_value};
    end else begin
      base_addr = base_rd_slot;
      base_wdata = 46'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_init <= 1'b1;
      base_init_slot <= 5'd0;
      base_write_pending <= 1'b0;
      base_read_issued <= 1'b0;
    end else begin
      if (base_init & base_grant) begin
        base_init_slot <= base_init_slot + 5'd1;
        base_init <= base_init_slot != 5'd31;
      end
      if (cmd_taken & (cmd_kind == CMD_BASE_LOAD)) begin
        base_write_pending <= 1'b1;
      end else if (~base_init & base_grant) begin
        base_write_pending <= 1'b0;
      end
      base_read_issued <= base_read & base_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_taken) begin
      base_value <= cmd_base;
    end
  end

  assign base_rd_done = base_read_issued;
  assign base_rd_data = base_rdata[32] ? base_rdata[31:0] : 32'd0;

endmodule
