source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
read_both_corners
read_db $flow_dir/10_cts.odb
set ::clock_tree_built 1
read_constraints constraints/lappet_mbp_func.sdc
set_wire_estimates
dont_use_cells

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh. The clock starts on M4 to keep it off the crowded pin layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# SRAM PIN EDGES
# The SRAM pins are 24 nm squares on M4 at the macro edge, off the M4 tracks, inside the macro's own M4 blockage.
# Where the M5 supply straps over a bank lie within a micron of its pin edge, nets that the global router brought
# over the macro on M5 or M6 could not be taken down to the pin inside the detailed router's window (DRT-0255
# along banks 1, 3, 5 and 6). Signal routing is kept off a 3 um strip along every SRAM's pin edge on M5 to M7,
# so each pin is reached along M4 from its channel. Blocking the whole macros instead left global routing in
# overflow after 28 rounds.
set block [ord::get_db_block]
set strip 3000
foreach inst [block_cells] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    if {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])} {
        set edge [list [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]]
    } else {
        set edge [list [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer {M5 M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$edge
    }
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/11_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/11_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 50 -max_passes 4 -skip_last_gasp
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/11_congestion_timing.rpt

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules and the kit no diode cell, so the check below can find
# nothing to repair. It runs so that a changed LEF would show.
check_antennas

estimate_parasitics -global_routing
report_stage_figures 11_global_route
save_stage 11_global_route
