// Behavioural model of the 2048x39 SRAM macro, with fault injection.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  import lappet_sim_pkg::*;

  logic [38:0] memory [2048];

  // The word is replaced on a write, and rd_out holds.
  // The fault flag is cleared with a blocking assignment so that exactly one bank takes the fault.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (level_fault_armed && addr_in == level_fault_addr) begin
        memory[addr_in] <= wd_in ^ level_fault_mask;
        level_fault_armed = 1'b0;
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
