source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/routed_timing.tcl
read_both_corners
read_db $flow_dir/13_eco_skew.odb
set ::clock_tree_built 1
set_wire_estimates
set_mesh_resistance
dont_use_cells
splice_skew_moves
read_routed_timing constraints/lappet_mbp_shift.sdc
report_stage_figures 13_eco_shift_start

# CROSSINGS
# Shift times clk against ctl_clk over its 5 ns period, where func bounds the crossings between their registers to
# 889 ps. That bound is set here as well, so that hold buffers on a crossing never take it past the func limit. It
# is kept off the ports, whose tester budgets in shift are 2 ns.
foreach {from to} {clk ctl_clk ctl_clk clk} {
    set_max_delay 889 -ignore_clock_latency -from [all_registers -clock $from -clock_pins] \
        -to [all_registers -clock $to -data_pins]
}
report_crossing_bounds

# SHIFT HOLD
# On routed clock wires the two clocks no longer arrive as the tree's estimate had them, so the shift paths are
# repaired again. The cells are left where the repair puts them: the func ECO legalizes and reroutes them together
# with its own.
set before [cell_masters]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -setup_margin 15 -hold_margin 12 -max_buffer_percent 2
dont_use_cells
report_crossing_bounds

set changed [changed_cells $before]
set handle [open $flow_dir/13_eco_shift.cells w]
foreach inst $changed {
    puts $handle [$inst getName]
}
close $handle
puts "cells changed in shift: [llength $changed]"

report_stage_figures 13_eco_shift
save_stage 13_eco_shift
