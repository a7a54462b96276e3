// Event ingress: input register, spacing, parity, base lookup, window check and the event pipeline.
module ingress
  import lappet_pkg::*;
#(
  parameter int TICKS = 512
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ev_valid,
  input  logic [95:0] ev_data,

  input  logic        init_active,        // initial clear runs, events are ignored
  input  logic        clear_busy,
  input  logic        clear_all,
  input  logic [4:0]  clear_slot,

  // BASE STORE PORT
  output logic        base_ce,
  output logic        base_we,
  output logic [4:0]  base_addr,
  output logic [45:0] base_wdata,
  input  logic [45:0] base_rdata,
  input  logic        sweep_base_request,
  input  logic        sweep_base_we,
  input  logic [4:0]  sweep_base_addr,
  input  logic [45:0] sweep_base_wdata,
  output logic        sweep_base_grant,

  // RANK UNIT
  output logic        e0_read,
  output logic [4:0]  e0_slot,
  output logic        e0_side,
  output logic [8:0]  e2_tick,

  // LEVEL STORE, registered at E5
  output logic        e5_access,          // no error so far: read the level at E6
  output logic [4:0]  e5_slot,
  output logic        e5_side,
  output logic [8:0]  e5_tick,
  output logic [26:0] e5_quantity_delta,
  output logic [12:0] e5_count_delta,

  // DELTA GENERATOR
  output logic        e6_valid,
  output logic        e7_valid,
  output logic [4:0]  e7_slot,
  output logic        e8_valid,
  output logic [3:0]  e8_cause,
  output logic [4:0]  e8_slot,
  output logic        e8_side,
  output logic [31:0] e8_price,
  output logic [11:0] e8_stream,
  output logic [8:0]  e8_tick,

  // COUNTER STROBES
  output logic        cnt_event,
  output logic        cnt_spacing
);

  // E0 INPUT REGISTER
  logic        e0_valid;
  logic [95:0] e0_data;
  logic        e0_enable;         // initial clear had ended when the event was captured
  logic        accept;
  logic        spacing_drop;
  logic [3:0]  e0_parity;
  logic [23:0] e0_price_high;
  logic        e1_valid;
  logic        e2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      e0_valid <= 1'b0;
      e0_enable <= 1'b0;
    end else begin
      e0_valid <= ev_valid;
      e0_enable <= ~init_active;
    end
  end

  always_ff @(posedge clk) begin
    e0_data <= ev_data;
  end

  // SPACING
  // An accepted event in E1 or E2 means the last accepted E0 was one or two edges ago
  assign accept = e0_valid & e0_enable & ~e1_valid & ~e2_valid;
  assign spacing_drop = e0_valid & e0_enable & (e1_valid | e2_valid);

  assign e0_read = accept;
  assign e0_slot = e0_data[92:88];
  assign e0_side = e0_data[93];

  // EVENT PARITY
  always_comb begin
    e0_parity = e0_data[3:0];
    for (int bit_index = 4; bit_index < 96; bit_index++) begin
      e0_parity[bit_index % 4] = e0_parity[bit_index % 4] ^ e0_data[bit_index];
    end
  end

  // Upper bits of the sign-extended price, bits 32 to 9
  assign e0_price_high = {e0_data[87], e0_data[87:65]};

  // BASE STORE PORT
  // Events read at E1; the sweep takes every other cycle
  assign sweep_base_grant = sweep_base_request & ~accept;
  assign base_ce = accept | sweep_base_request;
  assign base_we = ~accept & sweep_base_we;
  assign base_addr = accept ? e0_slot : sweep_base_addr;
  assign base_wdata = sweep_base_wdata;

  // E1 REGISTER
  logic        e1_clock;
  logic [4:0]  e1_slot;
  logic        e1_side;
  logic [31:0] e1_price;
  logic [26:0] e1_quantity_delta;
  logic [12:0] e1_count_delta;
  logic [11:0] e1_stream;
  logic        e1_parity_error;
  logic [23:0] e1_price_high;
  logic [23:0] e1_price_high_less;   // price_high - 1, for a borrow out of the low bits

  clock_gate u_e1_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (e1_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      cnt_spacing <= 1'b0;
    end else begin
      e1_valid <= accept;
      e2_valid <= e1_valid;
      cnt_spacing <= spacing_drop;
    end
  end

  always_ff @(posedge e1_clock) begin
    e1_slot <= e0_data[92:88];
    e1_side <= e0_data[93];
    e1_price <= e0_data[87:56];
    e1_quantity_delta <= e0_data[55:29];
    e1_count_delta <= e0_data[28:16];
    e1_stream <= e0_data[15:4];
    e1_parity_error <= |e0_parity;
    e1_price_high <= e0_price_high;
    e1_price_high_less <= e0_price_high - 24'd1;
  end

  assign cnt_event = e1_valid;

  // WINDOW CHECK
  // The tick offset is split at bit 9 so that no 33-bit carry chain follows the macro.
  // The offset is in the window when its upper bits are zero, which is an equality against price_high or price_high - 1.
  logic [31:0] base_value;
  logic        base_loaded;
  logic        base_parity_error;
  logic [23:0] base_high;
  logic        low_borrow;
  logic [8:0]  low_offset;
  logic        high_zero;
  logic        in_window;
  logic        clearing;
  logic [3:0]  e1_cause;

  assign base_value = base_rdata[31:0];
  assign base_loaded = base_rdata[32];
  assign base_parity_error = ^base_rdata;
  assign base_high = {base_value[31], base_value[31:9]};
  assign low_borrow = e1_price[8:0] < base_value[8:0];
  assign low_offset = e1_price[8:0] - base_value[8:0];
  assign high_zero = low_borrow ? (e1_price_high_less == base_high) : (e1_price_high == base_high);
  assign in_window = high_zero & ({23'd0, low_offset} < TICKS);

  assign clearing = clear_busy & (clear_all | (clear_slot == e1_slot));

  // ERROR CAUSE, first failing check
  always_comb begin
    if (e1_parity_error) begin
      e1_cause = CAUSE_EV_PARITY;
    end else if (clearing) begin
      e1_cause = CAUSE_CLEARING;
    end else if (!base_loaded) begin
      e1_cause = CAUSE_NO_BASE;
    end else if (base_parity_error) begin
      e1_cause = CAUSE_BASE_PARITY;
    end else if (!in_window) begin
      e1_cause = CAUSE_WINDOW;
    end else begin
      e1_cause = 4'd0;
    end
  end

  // E2 TO E8 REGISTERS
  typedef struct packed {
    logic [3:0]  cause;
    logic [4:0]  slot;
    logic        side;
    logic [8:0]  tick;
    logic [31:0] price;
    logic [11:0] stream;
  } event_fields_t;

  typedef struct packed {
    logic [26:0] quantity;
    logic [12:0] count;
  } delta_fields_t;

  logic          e3_valid;
  logic          e4_valid;
  logic          e5_valid;
  event_fields_t e1_fields;
  event_fields_t e2_fields;
  event_fields_t e3_fields;
  event_fields_t e4_fields;
  event_fields_t e5_fields;
  event_fields_t e6_fields;
  event_fields_t e7_fields;
  event_fields_t e8_fields;
  delta_fields_t e2_delta;
  delta_fields_t e3_delta;
  delta_fields_t e4_delta;
  delta_fields_t e5_delta;
  logic [8:2]    stage_enable;
  logic [8:2]    stage_clock;

  assign stage_enable = {e7_valid, e6_valid, e5_valid, e4_valid, e3_valid, e2_valid, e1_valid};

  for (genvar stage = 2; stage <= 8; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[stage])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      e7_valid <= 1'b0;
      e8_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      e7_valid <= e6_valid;
      e8_valid <= e7_valid;
    end
  end

  assign e1_fields = '{cause: e1_cause, slot: e1_slot, side: e1_side, tick: low_offset, price: e1_price, stream: e1_stream};

  always_ff @(posedge stage_clock[2]) begin
    e2_fields <= e1_fields;
    e2_delta <= '{quantity: e1_quantity_delta, count: e1_count_delta};
  end

  always_ff @(posedge stage_clock[3]) begin
    e3_fields <= e2_fields;
    e3_delta <= e2_delta;
  end

  always_ff @(posedge stage_clock[4]) begin
    e4_fields <= e3_fields;
    e4_delta <= e3_delta;
  end

  always_ff @(posedge stage_clock[5]) begin
    e5_fields <= e4_fields;
    e5_delta <= e4_delta;
  end

  always_ff @(posedge stage_clock[6]) begin
    e6_fields <= e5_fields;
  end

  always_ff @(posedge stage_clock[7]) begin
    e7_fields <= e6_fields;
  end

  always_ff @(posedge stage_clock[8]) begin
    e8_fields <= e7_fields;
  end

  // OUTPUTS
  assign e2_tick = e2_fields.tick;

  assign e5_access = e5_valid & (e5_fields.cause == 4'd0);
  assign e5_slot = e5_fields.slot;
  assign e5_side = e5_fields.side;
  assign e5_tick = e5_fields.tick;
  assign e5_quantity_delta = e5_delta.quantity;
  assign e5_count_delta = e5_delta.count;

  assign e7_slot = e7_fields.slot;

  assign e8_cause = e8_fields.cause;
  assign e8_slot = e8_fields.slot;
  assign e8_side = e8_fields.side;
  assign e8_price = e8_fields.price;
  assign e8_stream = e8_fields.stream;
  assign e8_tick = e8_fields.tick;

endmodule
