// Simulation controls shared by the testbench and the macro models.
package lappet_sim_pkg;

  // PHY link: the model drives link_up with this value from the next clk edge
  bit phy_link_request = 1'b0;

  // Words the PHY model captured with its link up, in order, with the capture time in ns
  logic [127:0] phy_record_data [$];
  realtime      phy_record_time [$];

  // Words the PHY model captured while its own link was down
  int unsigned phy_dropped = 0;

  // Level store: the next write to this address, in any bank, stores its data XOR the mask
  bit          level_fault_armed = 1'b0;
  logic [10:0] level_fault_addr  = '0;
  logic [38:0] level_fault_mask  = '0;

  // Base and sequence stores: the next write whose data bits 31:0 equal the match stores its data XOR the mask
  bit          small_fault_armed = 1'b0;
  logic [31:0] small_fault_match = '0;
  logic [45:0] small_fault_mask  = '0;

endpackage
