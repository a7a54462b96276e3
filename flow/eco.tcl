source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/routed_timing.tcl
read_both_corners
read_db $flow_dir/13_eco_shift.odb
set ::clock_tree_built 1
set_wire_estimates
set_mesh_resistance
dont_use_cells
set block [ord::get_db_block]

# STARTING STATE
# Each cell's master and place are kept, so that only nets at new, resized or moved cells lose their wires. The
# cells that the shift session added or resized count as changed.
set shift_cells {}
set handle [open $flow_dir/13_eco_shift.cells]
foreach name [split [string trim [read $handle]] \n] {
    dict set shift_cells $name 1
}
close $handle
set before {}
foreach inst [$block getInsts] {
    if {[dict exists $shift_cells [$inst getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# INCREMENTAL ROUTE
remove_fillers
global_route -start_incremental

# SHIFT CELLS
# The incremental global route sees only nets that change after it has started, so every pin of the shift
# session's cells is connected again here. A net that the shift session made has neither wires nor guides, and
# connecting it again did not bring it into the route: in a trial on the ninth run's database 17 of the 42 new
# nets of the shift session's hold buffers were left without guides, and with this loop alone, before the repair,
# all 42. Each such net is therefore made again after the route has started, as the scan output buffers' nets are
# below, and takes its pins over from the old one.
set renewed 0
foreach name [dict keys $shift_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
            set net_name [$net getName]
            $net rename "${net_name}_shift"
            set fresh [odb::dbNet_create $block $net_name]
            foreach pin [$net getITerms] {
                $pin disconnect
                $pin connect $fresh
            }
            odb::dbNet_destroy $net
            incr renewed
            continue
        }
        $iterm disconnect
        $iterm connect $net
    }
}
puts "shift session nets made again: $renewed"

# SKEW NETS
# The nets that took the loads of the skew stage's removed delay stages have no wires, and are connected again so
# that the incremental route takes them.
set skew_nets {}
set handle [open $flow_dir/13_eco_skew.nets]
foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 121 "skew net $name is not in the database"
    }
    lappend skew_nets $net
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
close $handle
puts "skew nets to route: [llength $skew_nets]"

# SCAN OUTPUT BUFFERS
# buffer_ports leaves the scan outputs alone, because case analysis holds them at 0 in func mode, so each gets
# its buffer here. The buffers are added after the incremental global route has started, which then routes their
# new nets: added before it, the nets stayed without a route and sign-off found them open.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} continue
    # A buffer from an earlier ECO is kept. Its input net is connected again where it has no wires, so that the
    # incremental route takes it.
    if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set gated [$input getNet]
        if {$gated ne "NULL" && [$gated getWire] eq "NULL"} {
            $input disconnect
            $input connect $gated
        }
        continue
    }
    set gated [odb::dbNet_create $block "[$net getName]_gated"]
    $driver disconnect
    $driver connect $gated
    set buffer [odb::dbInst_create $block $port_buffer "[$net getName]_buffer"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2000}]
    $buffer setPlacementStatus PLACED
}

# FUNC TIMING
# The netlist edits above come ahead of the parasitics, because the estimator refuses a repair after edits that it
# has not estimated (EST-0104), and estimating them again would replace the SPEF.
splice_skew_moves
read_routed_timing constraints/lappet_mbp_func.sdc
report_stage_figures 13_eco_start

# FUNC REPAIR
# Setup is repaired to 20 ps on the estimates: the ninth full run's repair to zero lost 10 ps once the changed nets
# were routed. Hold is repaired with setup kept 15 ps clear, never at its cost. The 12 ps hold margin covers the new
# nets, which are timed on placement estimates until they are routed and extracted (10 ps left 9.2 ps at FF).
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 6 -skip_last_gasp
repair_timing -hold -setup_margin 15 -hold_margin 12 -max_buffer_percent 3
report_crossing_bounds
report_stage_figures 13_eco_repair

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# REROUTE
set touched 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "cells changed: [llength $changed], nets rerouted: $touched"
# With the clock rule on the clock nets, the global-route stage saw the incremental route stop with congestion
# (GRT-0116) where a whole route found none. A whole route is no choice on a routed database, so the guides go to
# the detailed router whatever the incremental route reports, and the router's and sign-off's DRC decide.
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/13_eco_congestion.rpt

# A net that has neither wires nor guides now will be left open by the detailed route.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "nets without wires or guides: [llength $unrouted] [lrange $unrouted 0 19]"
if {[llength $unrouted]} {
    utl::error FLW 124 "[llength $unrouted] nets have neither wires nor guides, and the detailed route would leave them open"
}

# ECO_STOP_BEFORE_ROUTE=1 saves the repaired database and ends the session ahead of the detailed route, which
# needs about 21 GB, so that a repair can be judged on its own.
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
    save_stage 13_eco_unrouted
    exit
}

# The router can stop on a pin for which it finds no access point (DRT-1231), also on a net that the repair did not
# touch. That net's wires are removed too and the route starts again, at most five times.
set attempts 0
while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_dir/13_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {[incr attempts] > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error $message
    }
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "route again without the wires of [$net getName], for $pin_name"
}

# The skew stage's emptied nets go now that the route is done.
set handle [open $flow_dir/13_eco_skew.emptied]
foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 123 "emptied net $name is missing or connected again"
    }
    odb::dbNet_destroy $net
}
close $handle

save_stage 13_eco

# FIGURES ON THE NEW ROUTING
set ::env(EXTRACT_DB) $flow_dir/13_eco.odb
set ::env(EXTRACT_SPEF) $flow_dir/13_eco.spef
exec openroad -no_init -exit flow/extract.tcl >& $flow_dir/logs/13_eco_extract_after.log
read_spef -corner slow $flow_dir/13_eco.spef
read_spef -corner fast $flow_dir/13_eco.spef
report_stage_figures 13_eco
