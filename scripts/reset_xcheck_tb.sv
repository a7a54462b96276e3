`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_NS = 0.889;
  localparam real CTL_NS = 4.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  CTL_RESET_CYCLES = 8;
  localparam int  CLEAR_CYCLES = 2400;
  localparam real ASSERT_NS = 3.0;

  logic        clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        ctl_rst_n = 1'bx;
  logic        ev_valid = 1'bx;
  logic [95:0] ev_data = 'x;
  logic        ctl_req = 1'bx;
  logic        ctl_we = 1'bx;
  logic [15:0] ctl_addr = 'x;
  logic [31:0] ctl_wdata = 'x;
  logic        scan_en = 1'b0;                  // functional mode
  logic [15:0] scan_in = 'x;
  wire         ctl_ack;
  wire  [31:0] ctl_rdata;
  wire         st_link_up, st_clear_busy, st_error;
  wire  [15:0] scan_out;
  wire  [7:0]  d2d_lane;
  wire         d2d_fclk;

  lappet_mbp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .ctl_req       (ctl_req),
    .ctl_we        (ctl_we),
    .ctl_addr      (ctl_addr),
    .ctl_wdata     (ctl_wdata),
    .ctl_ack       (ctl_ack),
    .ctl_rdata     (ctl_rdata),
    .st_link_up    (st_link_up),
    .st_clear_busy (st_clear_busy),
    .st_error      (st_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .d2d_lane      (d2d_lane),
    .d2d_fclk      (d2d_fclk)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(CTL_NS / 2) ctl_clk = ~ctl_clk;

  // EDGE COUNTS
  // Each counts rising edges from the fall or the rise of its own reset.
  int  core_edges_asserted = -1000000;
  int  core_edges_released = -1000000;
  int  ctl_edges_asserted = -1000000;
  int  ctl_edges_released = -1000000;
  int  findings = 0;

  always @(posedge clk) begin
    core_edges_asserted++;
    core_edges_released++;
  end

  always @(posedge ctl_clk) begin
    ctl_edges_asserted++;
    ctl_edges_released++;
  end

  task automatic unknown(string name, logic [31:0] value, int edges, string since);
    if (findings < 20)
      $display("%s is %0b at %.3f ns, %0d edges after %s", name, value, $realtime, edges, since);
    findings++;
  endtask

  // CORE OUTPUTS
  // st_clear_busy and tx_valid are defined from the fourth clk edge after rst_n falls, where the first is high and the
  // second low. The other outputs are checked from the eighth edge after rst_n rises, past the synchronizer and the
  // reset registers.
  always @(negedge clk) begin
    if (core_edges_asserted >= 4 && $isunknown(st_clear_busy))
      unknown("st_clear_busy", st_clear_busy, core_edges_asserted, "rst_n fell");
    if (core_edges_asserted >= 4 && $isunknown(dut.u_phy.tx_valid))
      unknown("the PHY's tx_valid", dut.u_phy.tx_valid, core_edges_asserted, "rst_n fell");
    if (core_edges_released >= 8) begin
      if ($isunknown(st_link_up))
        unknown("st_link_up", st_link_up, core_edges_released, "rst_n rose");
      if ($isunknown(st_error))
        unknown("st_error", st_error, core_edges_released, "rst_n rose");
      if ($isunknown(scan_out))
        unknown("scan_out", scan_out, core_edges_released, "rst_n rose");
    end
  end

  // CONTROL OUTPUTS
  // ctl_ack is defined, and low, from the third ctl_clk edge after ctl_rst_n falls.
  always @(negedge ctl_clk) begin
    if (ctl_edges_asserted >= 3 && $isunknown(ctl_ack))
      unknown("ctl_ack", ctl_ack, ctl_edges_asserted, "ctl_rst_n fell");
    if (ctl_edges_released >= 4 && $isunknown(ctl_rdata))
      unknown("ctl_rdata", ctl_rdata, ctl_edges_released, "ctl_rst_n rose");
  end

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    @(negedge ctl_clk);
    ctl_req = 1'b1;
    ctl_we = 1'b0;
    ctl_addr = address;
    for (int cycle = 0; cycle < 64 && ctl_ack !== 1'b1; cycle++)
      @(negedge ctl_clk);
    data = ctl_rdata;
    if (ctl_ack !== 1'b1) begin
      $display("no ctl_ack for the read of 0x%04h within 64 ctl_clk cycles", address);
      findings++;
    end
    ctl_req = 1'b0;
    @(negedge ctl_clk);
  endtask

  // RESETS AT THEIR MINIMUM LENGTHS
  initial begin
    logic [31:0] data;
    int clear_end;
    #(ASSERT_NS);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_edges_asserted = 0;
    ctl_edges_asserted = 0;
    ev_valid = 1'b0;
    ev_data = '0;
    ctl_req = 1'b0;
    ctl_we = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_NS);
        rst_n = 1'b1;
        core_edges_released = 0;
      end
      begin
        #(CTL_RESET_CYCLES * CTL_NS);
        ctl_rst_n = 1'b1;
        ctl_edges_released = 0;
      end
    join

    // ACCESS AFTER RESET
    repeat (2) @(negedge ctl_clk);
    read_register(16'h0000, data);
    $display("ID reads 0x%08h", data);
    if (data !== 32'h4D425031) begin
      $display("ID should read 0x4D425031");
      findings++;
    end
    read_register(16'h0001, data);
    $display("STATUS reads 0x%08h", data);
    if ($isunknown(data)) begin
      $display("STATUS has unknown bits");
      findings++;
    end

    // INITIAL CLEAR
    clear_end = -1;
    while (core_edges_released < CLEAR_CYCLES + 8 && clear_end < 0) begin
      @(negedge clk);
      if (core_edges_released >= 8 && st_clear_busy === 1'b0)
        clear_end = core_edges_released;
    end
    if (clear_end < 0) begin
      $display("st_clear_busy is still %b %0d cycles after rst_n rose", st_clear_busy, core_edges_released);
      findings++;
    end else begin
      $display("st_clear_busy fell %0d cycles after rst_n rose", clear_end);
    end
    repeat (64) @(negedge clk);

    $display("outputs after reset: st_link_up %b, st_clear_busy %b, st_error %b, tx_valid %b, ctl_ack %b, ctl_rdata %h, scan_out %h",
             st_link_up, st_clear_busy, st_error, dut.u_phy.tx_valid, ctl_ack, ctl_rdata, scan_out);
    if (findings == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL: %0d findings", findings);
    $finish;
  end

endmodule
