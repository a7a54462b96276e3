// Shared encodings of the book-delta engine.
package lappet_pkg;

  // RECORD KINDS
  localparam logic [2:0] KIND_NEW    = 3'd0;
  localparam logic [2:0] KIND_CHANGE = 3'd1;
  localparam logic [2:0] KIND_DELETE = 3'd2;
  localparam logic [2:0] KIND_CLEAR  = 3'd3;
  localparam logic [2:0] KIND_ERROR  = 3'd4;

  // ERROR CAUSES, in order of precedence
  localparam logic [3:0] CAUSE_EV_PARITY    = 4'd1;
  localparam logic [3:0] CAUSE_CLEARING     = 4'd2;
  localparam logic [3:0] CAUSE_NO_BASE      = 4'd3;
  localparam logic [3:0] CAUSE_BASE_PARITY  = 4'd4;
  localparam logic [3:0] CAUSE_WINDOW       = 4'd5;
  localparam logic [3:0] CAUSE_LEVEL_PARITY = 4'd6;
  localparam logic [3:0] CAUSE_EMPTY_LEVEL  = 4'd7;
  localparam logic [3:0] CAUSE_UNDERFLOW    = 4'd8;
  localparam logic [3:0] CAUSE_OVERFLOW     = 4'd9;
  localparam logic [3:0] CAUSE_MOVED_PARITY = 4'd10;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_STATUS          = 16'h0001;
  localparam logic [15:0] ADDR_ERRORS          = 16'h0002;
  localparam logic [15:0] ADDR_CLEAR           = 16'h0003;
  localparam logic [15:0] ADDR_COUNTER_RESET   = 16'h0004;
  localparam logic [15:0] ADDR_EVENTS          = 16'h0010;
  localparam logic [15:0] ADDR_RECORDS_SENT    = 16'h0011;
  localparam logic [15:0] ADDR_RECORDS_DROPPED = 16'h0012;
  localparam logic [15:0] ADDR_SPACING_DROPS   = 16'h0013;
  localparam logic [15:0] ADDR_ERROR_RECORDS   = 16'h0014;
  localparam logic [15:0] ADDR_LEFTOVER        = 16'h0015;
  localparam logic [15:0] ADDR_SEQUENCE_PARITY = 16'h0016;
  localparam logic [15:0] ADDR_BASE            = 16'h0100;

  localparam logic [31:0] BLOCK_ID = 32'h4D42_5031;

  // COMMANDS TO THE SWEEP
  localparam logic [1:0] CMD_CLEAR_SLOT = 2'd0;
  localparam logic [1:0] CMD_CLEAR_ALL  = 2'd1;
  localparam logic [1:0] CMD_BASE_LOAD  = 2'd2;

endpackage
