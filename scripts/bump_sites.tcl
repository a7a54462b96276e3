read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch 43200
set points {-6000 0 6000}
set pad_half 8000

# M9 STRAPS
proc straps {net_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 -unique $found]
}

proc feed {strap y} {
    upvar points points
    lassign $strap strap_x bottom top
    set fed {}
    foreach offset $points {
        set point [expr {$y + $offset}]
        if {$point > $bottom + 2000 && $point < $top - 2000} {
            lappend fed [format {["M9", %.3f, %.3f]} [expr {$strap_x / 1000.0}] [expr {$point / 1000.0}]]
        }
    }
    return $fed
}

# PHY BUMPS
# The PHY carries a field of its own: two columns of 16 um bumps 25 um apart and rows 21.6 um apart, centred on
# the PHY, with the nets alternating along both. The centre row has VDD over the west half, where two VDD straps
# run, and VSS over the east half. A bump feeds every strap of its net whose centre lies under it.
set phy ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "d2d_tx_phy"} {
        set phy [$inst getBBox]
    }
}
if {$phy eq ""} {
    error "no d2d_tx_phy instance"
}
set phy_middle [expr {([$phy yMin] + [$phy yMax]) / 2}]
set phy_bumps {}
for {set row -2} {$row <= 2} {incr row} {
    set y [expr {$phy_middle + 21600 * $row}]
    set west [expr {$row % 2 ? "VSS" : "VDD"}]
    set east [expr {$row % 2 ? "VDD" : "VSS"}]
    lappend phy_bumps [list $west [expr {[$phy xMin] + 10000}] $y] [list $east [expr {[$phy xMin] + 35000}] $y]
}
# Core bumps give way within 4 um of the PHY.
set clear_left [expr {[$phy xMin] - 4000 - $pad_half}]
set clear_bottom [expr {[$phy yMin] - 4000 - $pad_half}]
set clear_top [expr {[$phy yMax] + 4000 + $pad_half}]

# CORE BUMPS
# One bump of each net in every 43.2 um cell, VSS half a cell above VDD, each on the nearest strap of its net.
proc column_strap {column_straps x} {
    set strap [lindex [lsort -integer -index 1 [lmap one $column_straps {list [lindex $one 0] [expr {abs([lindex $one 0] - $x)}] [lindex $one 1] [lindex $one 2]}]] 0]
    return [list [lindex $strap 0] [lindex $strap 2] [lindex $strap 3]]
}
set sites {}
foreach {net row_offset} {VDD 0.25 VSS 0.75} {
    set column_straps [straps $net]
    for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
        set strap [column_strap $column_straps $x]
        for {set y [expr {round($pitch * $row_offset)}]} {$y < [$die yMax]} {incr y $pitch} {
            if {[lindex $strap 0] > $clear_left && $y > $clear_bottom && $y < $clear_top} continue
            dict set sites [list $net $x $y] [lindex $strap 0]
        }
    }
}
foreach bump $phy_bumps {
    lassign $bump bump_net x y
    dict set sites [list $bump_net phy $y $x] $x
}

# STORE CELLS
# A small store draws its whole current through the M8 pair over it. In the 43.2 um cell that holds a base or
# sequence store, both core bumps keep their rows and move across to the point nearest the store's centre that keeps
# 21.6 um (the PHY field's row pitch) from every other bump; there each feeds every strap of its net under it, as
# the PHY's bumps do, the M9 straps over the store among them.
set bump_pitch 21600
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_32x46"} continue
    set box [$inst getBBox]
    set store_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set store_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach key [dict keys $sites] {
        lassign $key net x y
        if {$x eq "phy" || abs($store_x - $x) > $pitch / 2 || abs($store_y - $y) > $pitch / 2} continue
        set others [dict filter $sites script {other other_x} {
            expr {[lindex $other 0] ne $net || [lindex $other 1] ne $x ||
                  abs([lindex $other 2] - $y) > $pitch / 2}
        }]
        set place ""
        for {set step 0} {$place eq "" && $step <= $pitch} {incr step 40} {
            foreach candidate [list [expr {$store_x - $step}] [expr {$store_x + $step}]] {
                set clear 1
                dict for {other other_x} $others {
                    if {hypot($other_x - $candidate, [lindex $other 2] - $y) < $bump_pitch} {
                        set clear 0
                        break
                    }
                }
                if {$clear && $place eq ""} {
                    set place $candidate
                }
            }
        }
        if {$place eq ""} {
            error "no place for the $net bump over the store at $store_x $store_y"
        }
        dict set moved $key $place
        dict set sites $key $place
    }
}
if {[dict size $moved] != 4} {
    error "expected a VDD and a VSS bump over each of two small stores, moved [dict size $moved]"
}

set handle [open $::env(OUTPUT) w]
foreach net {VDD VSS} {
    set lines {}
    set column_straps [straps $net]
    dict for {key site_x} $sites {
        lassign $key bump_net x y
        if {$bump_net ne $net || $x eq "phy"} continue
        if {[dict exists $moved $key]} {
            puts "$net bump over a small store at [format {%.3f %.3f} [expr {$site_x / 1000.0}] [expr {$y / 1000.0}]] um"
            foreach strap $column_straps {
                if {abs([lindex $strap 0] - $site_x) <= $pad_half} {
                    lappend lines {*}[feed $strap $y]
                }
            }
        } else {
            lappend lines {*}[feed [column_strap $column_straps $x] $y]
        }
    }
    foreach bump $phy_bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        foreach strap $column_straps {
            if {abs([lindex $strap 0] - $x) <= $pad_half} {
                lappend lines {*}[feed $strap $y]
            }
        }
    }
    puts $handle "sources.$net = \[\n    [join $lines ",\n    "],\n\]"
}
close $handle
