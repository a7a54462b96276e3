read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch 43200
set points {-6000 0 6000}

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

# BUMPS
# One bump of each net in every 43.2 um cell, VSS half a cell above VDD, each on the nearest strap of its net.
set handle [open $::env(OUTPUT) w]
foreach {net row_offset} {VDD 0.25 VSS 0.75} {
    set lines {}
    set column_straps [straps $net]
    for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
        set strap [lindex [lsort -integer -index 1 [lmap one $column_straps {list [lindex $one 0] [expr {abs([lindex $one 0] - $x)}] [lindex $one 1] [lindex $one 2]}]] 0]
        lassign $strap strap_x - bottom top
        for {set y [expr {round($pitch * $row_offset)}]} {$y < [$die yMax]} {incr y $pitch} {
            foreach offset $points {
                set point [expr {$y + $offset}]
                if {$point > $bottom + 2000 && $point < $top - 2000} {
                    lappend lines [format {["M9", %.3f, %.3f]} [expr {$strap_x / 1000.0}] [expr {$point / 1000.0}]]
                }
            }
        }
    }
    puts $handle "sources.$net = \[\n    [join $lines ",\n    "],\n\]"
}
close $handle
