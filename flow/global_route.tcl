source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/clock_balance.tcl
read_both_corners
read_db $flow_dir/10_cts.odb
set ::clock_tree_built 1
set_wire_estimates
dont_use_cells

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh. The clock starts on M4 to keep it off the crowded pin layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# SRAMS ON THE ROUTING TRACKS
# The SRAM pins are 24 nm squares on M4 at the macro edge. With the macros as placed, every pin sits half a pitch
# off the M4 tracks, and the detailed router found no way to the pins of four banks (DRT-0255). Each SRAM is
# moved by less than one pitch so that its pins lie on an M4 track and under an M5 track, and the M4 to M5 vias of
# its supply grid are moved with it.
set block [ord::get_db_block]
set m4_grid {}
set m5_grid {}
foreach grid [$block getTrackGrids] {
    set name [[$grid getTechLayer] getName]
    if {$name eq "M4"} {
        set m4_grid [lmap index {0 2} {lindex [$grid getGridPatternY 0] $index}]
    } elseif {$name eq "M5"} {
        set m5_grid [lmap index {0 2} {lindex [$grid getGridPatternX 0] $index}]
    }
}
proc snap_delta {value grid} {
    lassign $grid origin step
    set off [expr {($value - $origin) % $step}]
    return [expr {$off > $step / 2 ? $step - $off : -$off}]
}
foreach inst [block_cells] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [[$inst findITerm clk] getBBox]
    set dx [snap_delta [expr {([$pin xMin] + [$pin xMax]) / 2}] $m5_grid]
    set dy [snap_delta [expr {([$pin yMin] + [$pin yMax]) / 2}] $m4_grid]
    if {$dy < 0} {
        set dy [expr {$dy + [lindex $m4_grid 1]}]
    }
    set box [$inst getBBox]
    set moved 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {$layers ne {M4 M5}} continue
                lassign [$shape getViaXY] x y
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                odb::dbSBox_create $swire $via $x [expr {$y + $dy}] [$shape getWireShapeType]
                odb::dbSBox_destroy $shape
                incr moved
            }
        }
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    puts [format "%s moved by %d, %d nm, %d supply vias with it" [$inst getName] $dx $dy $moved]
}

# GLOBAL ROUTE
# The router takes a net for a clock net only where a defined clock reaches it, so the SDC is read ahead of the
# route. Without it the route found no clock net, and the clock layers and the clock wire rule were not applied.
# This first reading takes the clocks as ideal, so no port budget refers to a register yet.
set ::clock_tree_built 0
read_constraints constraints/lappet_mbp_func.sdc
set ::clock_tree_built 1
pin_access {*}$via_in_pin
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/11_congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_clock_balance "global route"

# CLOCK BALANCE ON THE ROUTED ESTIMATE
# The tree is balanced on placement estimates, and the routed clock wires move its leaves apart. Before any
# timing repair, each leaf that arrives early against the time that 90% of the registers meet gets delay
# stages, and the SRAMs, the PHY and the ctl_clk root are brought back to their places against the mean. The
# edits are legalized and the whole design is routed again, because the incremental route overflowed where a
# few hundred delay stages stood beside their leaves.
detailed_placement
set stage_delay 24e-12
lassign [register_arrivals clk] arrivals mean
lassign [register_arrivals ctl_clk] control_arrivals control_mean
set times [lsort -real [dict values $arrivals]]
set target [lindex $times [expr {int(0.9 * [llength $times])}]]
set delayed 0
set added 0.0
foreach leaf [leaf_buffers] {
    set leaf_arrival [leaf_mean $leaf $arrivals]
    if {$leaf_arrival eq ""} continue
    set count [expr {int(($target - $leaf_arrival) / $stage_delay + 0.5)}]
    if {$count > 0} {
        set registers 0
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            incr registers [dict exists $arrivals $iterm]
        }
        set added [expr {$added + $count * $stage_delay * $registers}]
        delay_pin [$leaf findITerm A] $count
        incr delayed $count
    }
}

# The SRAMs, the PHY and the ctl_clk root are set against the mean that the leaf stages will give, from the same
# arrivals, so that every decision rests on the routed estimate.
set mean [expr {$mean + $added / [dict size $arrivals]}]
puts [format "leaves on the routed estimate: target %.1f ps, %d delay stages, mean after them %.1f ps" \
    [expr {$target * 1e12}] $delayed [expr {$mean * 1e12}]]
foreach inst [block_cells] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master] && $master ne "d2d_tx_phy"} continue
    set pin [$inst findITerm clk]
    set lead [expr {$master eq "d2d_tx_phy" ? 140e-12 : ($master eq "fakeram7_64x256" ? 25e-12 : 0.0)}]
    set count [expr {int(($mean - $lead - [pin_arrival $pin]) / $stage_delay + 0.5)}]
    if {$count > 0} {
        delay_pin [[[driver_of [$pin getNet]] getInst] findITerm A] $count
    }
}
set count [expr {int(($mean - $control_mean) / $stage_delay + 0.5)}]
if {$count > 0} {
    foreach iterm [[[$block findBTerm ctl_clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            delay_pin $iterm $count
            break
        }
    }
}
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/11_congestion.rpt -verbose
estimate_parasitics -global_routing
lassign [register_arrivals ctl_clk] control_arrivals control_mean
puts [format "ctl_clk mean %.1f ps against clk %.1f ps at SS, %d more delay buffers at its root" \
    [expr {$control_mean * 1e12}] [expr {[lindex [register_arrivals clk] 1] * 1e12}] [expr {max($count, 0)}]]
report_clock_balance "balanced on the routed estimate"

# REPAIR ON ROUTED PARASITICS
# The constraints are read again on the routed estimate, so that the port budgets count from the mean clock
# arrival on these parasitics, and the estimate is made again for the SDC's loads.
read_constraints constraints/lappet_mbp_func.sdc
estimate_parasitics -global_routing

# Hold repair may not cost setup, and setup is repaired again after it, keeping the hold buffers. The RVT delay
# cells serve hold repair alone, as in the clock tree stage.
proc repair_on_route {} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 50 -max_passes 4 -skip_last_gasp
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
    repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 5
    dont_use_cells
    repair_timing -setup -repair_tns 50 -max_passes 4 -skip_last_gasp -skip_buffer_removal
}

# With the clock rule on the clock nets, the incremental route stopped with congestion (GRT-0116) after a few
# hundred repair buffers, where the whole route found none. The first repair is therefore routed again whole,
# which moves slack by up to 25 ps, and a second repair on that route, a few dozen cells, takes the incremental
# route. Where that reports congestion the guides still go to the detailed router, whose DRC decides.
repair_on_route
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/11_congestion_design.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_on_route
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/11_congestion_timing.rpt

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules and the kit no diode cell, so the check below can find
# nothing to repair. It runs so that a changed LEF would show.
check_antennas

estimate_parasitics -global_routing
report_stage_figures 11_global_route
save_stage 11_global_route
