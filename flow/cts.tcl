source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
read_both_corners
read_db $flow_dir/9_detail_place.odb
read_constraints constraints/lappet_mbp_func.sdc
set_wire_estimates
dont_use_cells

# NETS HELD BY CASE ANALYSIS
# repair_design leaves alone every net that case analysis holds constant, so scan_en and the gates behind it
# kept their placement fanout (4,585 loads on scan_en, 72 ns of slew). They are repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on the PHY's macro tree and clock them well before the registers that
# feed them. Their clock pins are taken off here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [block_cells] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf buffer of
# its clock. It is then clocked one leaf buffer deep, like the registers around it, and loads no leaf net.
proc leaf_drivers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set has_sink 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getSourceType] eq "TIMING" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                set has_sink 1
            }
        }
        if {$has_sink} {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves $iterm
                }
            }
        }
    }
    return $leaves
}

# Leaf drivers are judged by their arrival at the slow corner, and only those within 20 ps of the registers' mean
# arrival may feed an SRAM, so that no SRAM is clocked far from the registers that launch its inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means slow]
set leaf_arrival {}
foreach cell [get_cells {clkbuf_* delaybuf_*}] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set arrival [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise 1]
    if {[dict exists $arrival clk slow]} {
        dict set leaf_arrival [sta::sta_to_db_pin $output] [dict get $arrival clk slow]
    }
}

set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] found pin_x pin_y
    set best "NULL"
    set best_distance 1e12
    foreach driver [leaf_drivers $root] {
        if {![dict exists $leaf_arrival $driver]} continue
        if {abs([dict get $leaf_arrival $driver] - $mean) > 20e-12} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 100 "no leaf of [$root getName] near the mean arrival for [[$pin getInst] getName]"
    }
    set feed [[[$best getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setSourceType TIMING
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock %s from %s by %s, %.0f um from the leaf" [[$pin getInst] getName] [$feed getName] \
        [$buffer getName] [expr {$best_distance / 1000.0}]]
    incr index
}

# PORT BUDGETS AFTER THE TREE
# The func constraints are read again with the tree built, so the port delays count from the registers' mean
# clock arrival at each corner.
set ::clock_tree_built 1
read_constraints constraints/lappet_mbp_func.sdc
estimate_parasitics -placement

# PHY CLOCK PIN
# The PHY's Liberty carries its 140 ps internal latency as a clock-tree path, so the tree should reach its clk pin
# that much before the registers (phy_clock_early in the figures).
report_stage_figures 10_0_tree
save_stage 10_0_tree

# TIMING REPAIR
# Hold is repaired with a margin because the PHY and the SRAM views are derated by 10% at sign-off and
# flat timing at the top reads a few ps worse.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 50 -max_passes 6 -skip_last_gasp
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 20

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_figures 10_1_cts
save_stage 10_1_cts
