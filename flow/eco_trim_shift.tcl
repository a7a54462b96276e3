source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/eco_trim_hold.tcl
read_three_corners
read_db $flow_dir/13_eco.odb
set ::clock_tree_built 1
set_wire_estimates
set_mesh_resistance
dont_use_cells

# SHIFT SESSION OF THE TRIM STAGE
# Hold buffers serve shift paths as well as func ones. This session finds, on the routed parasitics at SS, TT and
# FF in shift, the smallest size of each hold buffer that keeps its shift paths at or above the floor, with the
# smaller sizes of the buffers before it in name order kept. The func session (flow/eco_trim.tcl) goes no lower
# than these sizes, so each buffer keeps at least the delay that shift was judged with. The database is not saved.
estimate_parasitics -placement
foreach scene {slow typical fast} {
    read_spef -corner $scene $flow_dir/13_eco.spef
}
read_constraints constraints/lappet_mbp_shift.sdc
foreach scene {slow typical fast} {
    read_spef -corner $scene $flow_dir/13_eco.spef
}
foreach scene {slow typical fast} {
    puts [format "shift hold at %s before: %.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
# A master swap reports to the global router, which must be started for it.
remove_fillers
global_route -start_incremental
set sizes [trim_hold_buffers $::trim_hold_floor {}]
foreach scene {slow typical fast} {
    puts [format "shift hold at %s after: %.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
set handle [open $flow_dir/13_eco_trim_shift.sizes w]
dict for {name size} $sizes {
    puts $handle "$name $size"
}
close $handle
