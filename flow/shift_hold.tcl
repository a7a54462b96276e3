source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
read_both_corners
read_db $flow_dir/10_1_cts.odb
set ::clock_tree_built 1
read_constraints constraints/lappet_mbp_shift.sdc
set_wire_estimates
dont_use_cells

# SHIFT HOLD
# The func constraints hold scan_en low, which leaves the scan paths untimed there. They get their hold repair in
# a session of their own, because constraints with reference pins can't be replaced within one session.
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_figures 10_cts
save_stage 10_cts
