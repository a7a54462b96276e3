# ECO LEGALIZATION AND ROUTE
# Shared by the ECO's first round (flow/eco.tcl) and its second round on the routed result (flow/eco_again.tcl).
# Each runs inside an incremental global route that the caller has started.

# Cells that the repair left alone are locked, so only new and resized cells move. The argument is a dict of cell
# name to {master location} from before the repair; the result lists the new and resized cells.
proc eco_legalize {before} {
    set block [ord::get_db_block]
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
    return $changed
}

# The nets of the changed cells lose their wires and are routed again. STAGE names the congestion and DRC reports
# and the database that ECO_STOP_BEFORE_ROUTE=1 saves ahead of the detailed route.
proc eco_reroute {changed stage} {
    global flow_dir via_in_pin
    set block [ord::get_db_block]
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
    # (GRT-0116) where a whole route found none. A whole route is no choice on a routed database, so the guides go
    # to the detailed router whatever the incremental route reports, and the router's and sign-off's DRC decide.
    global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/${stage}_congestion.rpt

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
        save_stage ${stage}_unrouted
        exit
    }

    # The router can stop on a pin for which it finds no access point (DRT-1231), also on a net that the repair did
    # not touch. That net's wires are removed too and the route starts again, at most five times.
    set attempts 0
    while 1 {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$via_in_pin -output_drc $flow_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1} message]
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
}
