source flow/settings.tcl
read_db $flow_dir/4_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, sparse M5 straps, and a mesh on M8 and M9 that only the supply uses.
# The M5 straps of a pair stand 0.216 um apart, six M3 pitches, so that the M3 landings of both nets' stacks from M2
# to M5 (0.09 um wide, with edges of 28 and 34 nm at their ends) sit alike on the M3 tracks: the track beside one end
# is too close to be used, and the wire on the track beside the other end is 27 nm away. The design rule manual asks
# 25 nm between an edge of 36 nm or less and the side of a wire, which the router does not know.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 and V7 arrays need 0.078 um between cuts and V8 arrays 0.114 um, which pdngen's default arrays do not keep.
# Stacks from M5 to M8 keep eight rows of cuts. A taller stack has an M6 landing above the 0.64 um that M6 allows
# across its direction, and its M7 landing ends flush with the last V7, which needs 11 nm of M7 on two sides.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAMs' supply pins are M4 stripes across the macro, reached by the M5 straps that run over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram7_64x256} \
    -halo {1.0 1.0 1.0 1.0}
# Dense M5 straps over the macros make up for the shorter stacks.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# Each base and sequence store sits under an M8 pair, which its own M5 straps reach from every M4 supply pin. The
# straps keep clear of the pin edge in either orientation.
define_pdn_grid -name store -voltage_domains CORE -macro -cells fakeram_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.18 -pitch 0.6 -offset 0.64 -number_of_straps 8
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# PHY GRID
# The PHY's supply pins are M7 straps, fed by M8 straps of its own, 2 um wide and 1 um apart (the least beside a
# long M8 edge). The drop analysis draws each pin's current at its centre, so a VSS and a VDD strap lie 0.5 um
# either side of it, and every crossing with a pin carries a full V7 array.
define_pdn_grid -name phy -voltage_domains CORE -macro -cells d2d_tx_phy
add_pdn_stripe -grid phy -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.5
add_pdn_connect -grid phy -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114

# M9 OVER THE PHY PINS
# The core's M9 pairs are 21.6 um apart, and the M8 straps are too resistive to carry the PHY's current sideways
# to them, so each PHY supply pin gets an M9 strap of its own net above it. The straps belong to the core grid:
# a macro grid with M9 of its own cuts the core's M8 and M9 over the PHY and leaves the PHY grid unconnected.
# pdngen silently drops such a strap within about 2.1 um of one of the other net, though the layer asks for 1 um,
# so the straps keep 2.2 um and are looked for after pdngen. A strap moves aside where a core strap of the other
# net stands over its pin, and is left out where a core strap of its own net is close enough to serve or where it
# would crowd a strap already taken.
set m9_width 1.6
set m9_clearance [expr {$m9_width + 2.2}]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set core_m9 [dict create VSS [expr {$core_x + 5.4}] VDD [expr {$core_x + 5.4 + 3.2}]]
proc nearest_core_m9 {net x} {
    upvar core_m9 core_m9
    set first [dict get $core_m9 $net]
    return [expr {$first + 21.6 * round(($x - $first) / 21.6)}]
}
set phy [lindex [instances_of d2d_tx_phy] 0]
lassign [$phy getLocation] phy_left phy_bottom
set candidates {}
foreach net {VDD VSS} other {VSS VDD} {
    foreach mpin [[[$phy getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            set x [expr {($phy_left + ([$box xMin] + [$box xMax]) / 2.0) / 1000.0}]
            set centre $x
            set blocking [nearest_core_m9 $other $x]
            if {abs($x - $blocking) < $m9_clearance} {
                set centre [expr {$blocking + ($x < $blocking ? -$m9_clearance : $m9_clearance)}]
            }
            if {abs($centre - [nearest_core_m9 $net $x]) < $m9_clearance} continue
            lappend candidates [list [expr {abs($centre - $x)}] $centre $net]
        }
    }
}
set phy_straps {}
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate shift centre net
    set crowded 0
    foreach taken $phy_straps {
        if {abs([lindex $taken 0] - $centre) < $m9_clearance} {
            set crowded 1
        }
    }
    if {!$crowded} {
        lappend phy_straps [list $centre $net]
    }
}
foreach strap $phy_straps {
    lassign $strap centre net
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch 21.6 -number_of_straps 1 \
        -offset [expr {$centre - $core_x}]
}

# M9 OVER THE SMALL STORES
# Each base and sequence store draws its whole current through the M8 pair over it, and the M9 straps of the core
# grid that feed that pair stand up to 20 um from the bumps, so the drop along them puts the stores above 3%. Each
# store therefore gets an M9 strap of each net over it, unless a core strap of that net already stands over the
# macro. A strap takes the place nearest the macro's centre that keeps the same clearance as the PHY's straps from
# every M9 strap of the other net and from any strap already taken. M9 carries only the supply, so the signal
# layers are the same as without these straps.
set m9_straps {}
foreach net {VDD VSS} {
    for {set k -1} {$k <= [expr {int([[[ord::get_db_block] getCoreArea] dx] / 21600) + 1}]} {incr k} {
        lappend m9_straps [list [expr {[dict get $core_m9 $net] + 21.6 * $k}] $net]
    }
}
foreach strap $phy_straps {
    lappend m9_straps $strap
}
proc m9_clear {centre taken} {
    upvar m9_clearance m9_clearance
    foreach strap $taken {
        if {abs([lindex $strap 0] - $centre) < $m9_clearance - 1e-6} {
            return 0
        }
    }
    return 1
}
set store_straps {}
foreach store [instances_of fakeram_32x46] {
    set box [$store getBBox]
    set left [expr {[$box xMin] / 1000.0 + $m9_width / 2}]
    set right [expr {[$box xMax] / 1000.0 - $m9_width / 2}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set near {}
    foreach strap [concat $m9_straps $store_straps] {
        if {[lindex $strap 0] > $left - 10 && [lindex $strap 0] < $right + 10} {
            lappend near $strap
        }
    }
    set needed {}
    foreach net {VDD VSS} {
        set covered 0
        foreach strap $near {
            if {[lindex $strap 1] eq $net && [lindex $strap 0] >= $left && [lindex $strap 0] <= $right} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend needed $net
        }
    }
    # The best places lie at the macro's centre or edges, or at the clearance from a strap.
    set places {}
    foreach centre [concat $left $right $middle [lmap strap $near {expr {[lindex $strap 0] - $m9_clearance}}] \
        [lmap strap $near {expr {[lindex $strap 0] + $m9_clearance}}]] {
        set centre [expr {round($centre * 1000) / 1000.0}]
        if {$centre >= $left - 1e-6 && $centre <= $right + 1e-6 && [m9_clear $centre $near]} {
            lappend places $centre
        }
    }
    set seconds $places
    foreach first $places {
        foreach centre [list [expr {$first - $m9_clearance}] [expr {$first + $m9_clearance}]] {
            set centre [expr {round($centre * 1000) / 1000.0}]
            if {$centre >= $left - 1e-6 && $centre <= $right + 1e-6 && [m9_clear $centre $near]} {
                lappend seconds $centre
            }
        }
    }
    # The straps needed take the clear places nearest the centre that also clear each other.
    set best ""
    if {[llength $needed] == 1} {
        foreach first $places {
            set cost [expr {abs($first - $middle)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost [list $first [lindex $needed 0]]]
            }
        }
    } elseif {[llength $needed] == 2} {
        foreach first $places {
            foreach second $seconds {
                if {abs($first - $second) < $m9_clearance - 1e-6} continue
                set cost [expr {abs($first - $middle) + abs($second - $middle)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost [list $first [lindex $needed 0]] [list $second [lindex $needed 1]]]
                }
            }
        }
    }
    if {[llength $needed] && $best eq ""} {
        utl::error FLW 32 "no room for the $needed M9 straps over [$store getName]"
    }
    foreach strap [lrange $best 1 end] {
        lappend store_straps $strap
    }
}
foreach strap $store_straps {
    lassign $strap centre net
    utl::info FLW 33 "$net M9 strap over a small store at x = $centre um"
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch 21.6 -number_of_straps 1 \
        -offset [expr {$centre - $core_x}]
}

pdngen

# VIAS WITH CUTS OUTSIDE THEIR METAL
# Where a strap ends within a cut's width of the far edge of a crossing strap, pdngen still puts a via array on the
# sliver that the two share: its metal is as narrow as the overlap, and its full-size cuts stand out of it and out of
# the strap (at the PHY's west edge, the core's VSS straps on M8 end 24 nm inside an M9 strap, and their V8 cuts are
# 40 nm wide). A cut outside either metal breaks the kit's rule that each cut lies inside both. Every supply via whose
# cuts are not inside its own metal on both layers is removed; the straps still cross elsewhere, and the
# connectivity check below confirms that every part reaches the grid.
# Whether any cut of a via lies outside its metal on either layer, and the number of its cuts
proc via_cuts_outside {via} {
    set cuts {}
    set metals [dict create]
    foreach shape [$via getBoxes] {
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[[$shape getTechLayer] getType] eq "CUT"} {
            lappend cuts $rect
        } else {
            dict lappend metals [[$shape getTechLayer] getName] $rect
        }
    }
    foreach cut $cuts {
        lassign $cut left bottom right top
        dict for {layer rects} $metals {
            set covered 0
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                if {$left >= $x0 && $bottom >= $y0 && $right <= $x1 && $top <= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return [list 1 [llength $cuts]]
            }
        }
    }
    return [list 0 [llength $cuts]]
}
set outside_vias 0
set outside_cuts 0
set via_outside [dict create]
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set name [$via getName]
            if {![dict exists $via_outside $name]} {
                dict set via_outside $name [via_cuts_outside $via]
            }
            lassign [dict get $via_outside $name] outside cut_count
            if {$outside} {
                lassign [$box getViaXY] x y
                utl::info FLW 34 [format "removed the %s via %s at (%.3f, %.3f) um, %d cuts outside its metal" $net \
                    $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $cut_count]
                incr outside_vias
                incr outside_cuts $cut_count
                odb::dbSBox_destroy $box
            }
        }
    }
}
utl::info FLW 35 "supply vias removed for cuts outside their metal: $outside_vias ($outside_cuts cuts)"

# PHY AND STORE STRAPS IN PLACE
foreach strap [concat $phy_straps $store_straps] {
    lassign $strap centre net
    set found 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
                abs(([$box xMin] + [$box xMax]) / 2000.0 - $centre) < 0.01} {
                set found 1
            }
        }
    }
    if {!$found} {
        utl::error FLW 31 "pdngen left out the $net M9 strap at $centre um"
    }
}

set_mesh_resistance

# CONNECTIVITY
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $flow_dir/5_pdn_$net.rpt]} {
        utl::error FLW 30 "$net has parts that do not reach the grid, listed in $flow_dir/5_pdn_$net.rpt"
    }
}

save_stage 5_pdn
