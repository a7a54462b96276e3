# Instance boxes of a database for the layout picture, one line each: group x0 y0 x1 y1 (um).
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $handle "die 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[$inst isBlock]} {
        set group macro
    } else {
        set group [lindex [split [$inst getName] .] 0]
    }
    set box [$inst getBBox]
    puts $handle "$group [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $handle
