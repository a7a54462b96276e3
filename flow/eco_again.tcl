source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/routed_timing.tcl
source flow/eco_route.tcl
read_both_corners
read_db $flow_dir/13_eco.odb
set ::clock_tree_built 1
set_wire_estimates
set_mesh_resistance
dont_use_cells
set block [ord::get_db_block]

# SECOND ROUND ON THE ROUTED RESULT
# The first round times the nets that it makes or changes on placement estimates. Where it buffers a net of many
# loads, the estimate can miss the routed wire by tens of picoseconds: in a trial on the ninth run's database
# (runs/eco_01.rst, trial C) a 42-load net that the repair had buffered took 101 ps of routed wire delay to its
# farthest load, and setup went from +20.6 ps on the estimates to -15.9 ps once routed. This round reads the first
# round's extraction and repairs again on it, with the same margins, when setup or hold at SS or FF is below
# 10 ps; otherwise it changes nothing.
set slow_spef $flow_dir/13_eco.spef
set fast_spef $flow_dir/13_eco.spef
read_routed_timing constraints/lappet_mbp_func.sdc
report_stage_figures 13_eco_again_start
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "first round after its route: setup %.1f ps at SS, hold %.1f / %.1f ps at SS / FF" \
    $setup $hold_slow $hold_fast]
if {$setup >= 10 && $hold_slow >= 10 && $hold_fast >= 10} {
    puts "second round: not needed"
    exit
}
file copy -force $flow_dir/13_eco.figures $flow_dir/13_eco_first.figures

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# REPAIR
# As in the first round: setup to 20 ps on the estimates, hold to 12 ps with setup kept 15 ps clear. The repair's
# rebuffering builds its trees from the global routes, and it can stop on a net whose route it finds to reach fewer
# pins than the net has (RSZ-0074, on a net of four pins in the full run of commit f90ddcb, also after a global
# route of the whole design). The setup repair then goes on without buffering; any other error stops the stage.
repair_design -slew_margin 5 -cap_margin 5
if {[catch {repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 6 -skip_last_gasp} message]} {
    if {![string match "*RSZ-0074*" $message]} {
        error $message
    }
    puts "setup repair stopped on a net without a full global route ($message); going on without buffering"
    repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 6 -skip_last_gasp -skip_buffering
}
repair_timing -hold -setup_margin 15 -hold_margin 12 -max_buffer_percent 3
report_crossing_bounds
report_stage_figures 13_eco_again_repair

# LEGALIZATION AND ROUTE
set changed [eco_legalize $before]
eco_reroute $changed 13_eco_again
save_stage 13_eco

# FIGURES ON THE NEW ROUTING
set ::env(EXTRACT_DB) $flow_dir/13_eco.odb
set ::env(EXTRACT_SPEF) $flow_dir/13_eco.spef
exec openroad -no_init -exit flow/extract.tcl >& $flow_dir/logs/13_eco_again_extract.log
read_spef -corner slow $flow_dir/13_eco.spef
read_spef -corner fast $flow_dir/13_eco.spef
report_stage_figures 13_eco
