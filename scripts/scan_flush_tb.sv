`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 5.0;
  localparam logic [3:0] FILL = 4'b0110;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [7:0]  lanes;
  wire  [31:0] ctl_rdata;
  wire         ctl_ack, st_link_up, st_clear_busy, st_error, d2d_fclk;

  // Both clocks come from one tester clock in shift
  lappet_mbp dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .ev_valid      (1'b0),
    .ev_data       (96'd0),
    .ctl_clk       (clock),
    .ctl_rst_n     (1'b1),
    .ctl_req       (1'b0),
    .ctl_we        (1'b0),
    .ctl_addr      (16'd0),
    .ctl_wdata     (32'd0),
    .ctl_ack       (ctl_ack),
    .ctl_rdata     (ctl_rdata),
    .st_link_up    (st_link_up),
    .st_clear_busy (st_clear_busy),
    .st_error      (st_error),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .d2d_lane      (lanes),
    .d2d_fclk      (d2d_fclk)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // STIMULUS
  // Each chain gets 0110 repeated, with a marker of four ones, its own index and four zeros at cycle
  // marker_at, so a chain wired to the wrong scan_out or inverted once too often matches no delay.
  int scan_flops;
  int longest;
  int marker_at;
  int cycles;

  function automatic logic stimulus(int chain, int cycle);
    logic [11:0] marker;
    marker = {4'b1111, 4'(chain), 4'b0000};
    if (cycle >= marker_at && cycle < marker_at + 12)
      return marker[11 - (cycle - marker_at)];
    return FILL[3 - cycle % 4];
  endfunction

  logic [MAX_CYCLES-1:0] observed [CHAINS];

  initial begin
    int lengths [CHAINS];
    int hits, found, total, shortest, longest_found, failures, unknown;
    logic ok;
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $display("SCAN FLUSH FAIL: +scan_flops=N (the netlist's scan flop count) is missing");
      $finish;
    end
    longest = 2 * ((scan_flops + CHAINS - 1) / CHAINS) + 16;
    marker_at = longest;
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: %0d scan flops need %0d shift cycles, more than %0d", scan_flops, cycles, MAX_CYCLES);
      $finish;
    end

    // SHIFT
    // scan_out is sampled and scan_in changed at each falling edge, so bit t is taken at rising edge t + 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    // MATCH
    // Every flop is an SDFH, which has only QN, so a chain of odd length inverts.
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      hits = 0;
      found = -1;
      for (int delay = 1; delay <= longest; delay++) begin
        ok = 1'b1;
        for (int cycle = delay; cycle < cycles && ok; cycle++)
          if (observed[chain][cycle] !== (stimulus(chain, cycle - delay) ^ logic'(delay % 2)))
            ok = 1'b0;
        if (ok) begin
          hits++;
          found = delay;
        end
      end
      lengths[chain] = found;
      if (hits == 1) begin
        $display("chain %0d length %0d", chain, found);
        total += found;
      end else begin
        unknown = 0;
        for (int cycle = longest; cycle < cycles; cycle++)
          if ($isunknown(observed[chain][cycle]))
            unknown++;
        $display("chain %0d: %0d shift delays up to %0d match the pattern, not exactly one; scan_out[%0d] unknown in %0d of the last %0d cycles",
                 chain, hits, longest, chain, unknown, cycles - longest);
        failures++;
      end
    end

    // BALANCE
    if (failures == 0) begin
      shortest = lengths[0];
      longest_found = lengths[0];
      foreach (lengths[chain]) begin
        if (lengths[chain] < shortest) shortest = lengths[chain];
        if (lengths[chain] > longest_found) longest_found = lengths[chain];
      end
      $display("chains %0d to %0d flops, balance %0d (at most 1), %0d of %0d scan flops flushed",
               shortest, longest_found, longest_found - shortest, total, scan_flops);
      if (longest_found - shortest > 1) begin
        $display("chains differ by %0d flops", longest_found - shortest);
        failures++;
      end
      if (total != scan_flops) begin
        $display("the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL: %0d findings", failures);
    $finish;
  end

endmodule
