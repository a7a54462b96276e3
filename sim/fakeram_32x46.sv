// Behavioural model of the 32x46 SRAM macro, with fault injection.
module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  import lappet_sim_pkg::*;

  logic [45:0] memory [32];

  // The fault flag is cleared with a blocking assignment so that exactly one macro takes the fault
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (small_fault_armed && wd_in[31:0] == small_fault_match) begin
        memory[addr_in] <= wd_in ^ small_fault_mask;
        small_fault_armed = 1'b0;
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
