source flow/settings.tcl
read_corner_libs $corner
read_db $flow_dir/8_global_place.odb
read_constraints constraints/lappet_mbp_func.sdc
set_wire_estimates
dont_use_cells

# Until the tree is built the PHY's clock pin is modelled 140 ps early, as the tree will deliver it.
set phy [lindex [instances_of d2d_tx_phy] 0]
set_clock_latency -140 [get_pins -of_objects [get_cells [$phy getName]] -filter "name == clk"]

# SETUP REPAIR
# The estimate at placement is what the later stages start from, so the worst paths are repaired here.
# Legalization moves repaired cells by up to 20 um, which took back 6 ps, so repair aims 20 ps above zero.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 3 -setup_margin 20

# LEGALIZATION
# Cells that global placement left over the PHY are up to 30 um from a legal site.
detailed_placement -max_displacement {1000 200}

# Second round on the legal placement, for what legalization undid
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 3
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_worst_slack -max
report_tns
source flow/path_report.tcl

save_stage 9_detail_place
