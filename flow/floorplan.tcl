source flow/settings.tcl
read_corner_libs $corner
read_verilog $flow_dir/synth.v
link_design lappet_mbp

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^(BUF|TIE|HB)} [$master getName]]} {
        incr logic_cells
        set logic_area [expr {$logic_area + $area}]
    }
}

# OUTLINE
# Cells and macros fill 53% of the core, and the die is a 2:1 rectangle. The height is a whole number of 2.16 um
# (eight rows, 45 M4 tracks), and the PHY's west edge lands on the M7 track grid, so its pins and supply straps
# sit on tracks. The core is inset by four rows on the west, south and north, so the outer rails and their vias
# lie inside the die. It reaches the east edge, where the PHY abuts the die.
set utilization 0.53
set phy_width 45.0
set inset 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-3.0 * $inset + sqrt(9.0 * $inset * $inset + 8.0 * $core_area)) / 4.0}]
set height [expr {2.16 * round(($core_height + 2.0 * $inset) / 2.16)}]
set width [expr {$phy_width + 0.064 * round((2.0 * $height - $phy_width) / 0.064)}]
set core_right [expr {$inset + 0.054 * floor(($width - $inset) / 0.054)}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $inset $inset $core_right [expr {$height - $inset}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $flow_dir/floorplan_area.txt w]
puts $report [format "logic cells (buffers and ties aside)  %d" $logic_cells]
puts $report [format "logic cell area um2                   %.1f" $logic_area]
puts $report [format "all cell area um2                     %.1f" $cell_area]
puts $report [format "macro area um2                        %.1f" $macro_area]
puts $report [format "die um                                %.3f x %.3f" $width $height]
set core_box [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / 1e6}]
puts $report [format "core um2                              %.1f" $core_area]
puts $report [format "utilization at synthesis              %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $flow_dir/floorplan_area.txt]

save_stage 2_floorplan
