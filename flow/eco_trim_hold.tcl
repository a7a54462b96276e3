# HOLD BUFFER SIZES ON THE ROUTED RESULT
# Shared by the trim stage's shift session (flow/eco_trim_shift.tcl) and its func session (flow/eco_trim.tcl).
#
# The hold repair pads a path with HB4xp67, the hold buffer of four stages, also where the path needs only part
# of its delay: in the database of ECO trial D (runs/eco_01.rst) all 2,677 hold buffers of the HB family were
# HB4xp67, 0.102 um2 each, against 0.058 um2 for HB1xp67 of the same drive. Each hold buffer is tried at the
# smaller sizes, smallest first, and takes the first at which the hold slack through its output stays at or above
# the floor at every corner of the session and its setup slack at or above 10 ps; otherwise it keeps its size.
# The sizes of the same drive and height differ only in width, so the cells are legalized and their nets routed
# again afterwards. Only the paths through the buffer are judged: a smaller buffer loads its driver less, which
# can take a little hold from the driver's other paths (trial F in runs/eco_02.rst: 12.0 to 11.1 ps at FF).

# Floor of the hold slack, in ps, at every corner: above release 1.0's 15.8 ps at TT and the ECO's 12 ps margin.
set trim_hold_floor 16.0

proc hold_buffer_size {inst} {
    if {[regexp {^HB([1-4])xp67_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
        return $size
    }
    return 0
}

# FLOOR is in ps. LOWEST is a dict of cell name to the smallest size that another session allows; a cell that is
# not in it may go down to size 1. Returns a dict of cell name to the size kept, for every hold buffer over size 1.
proc trim_hold_buffers {floor lowest} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[hold_buffer_size $inst] > 1} {
            lappend names [$inst getName]
        }
    }
    set sizes {}
    set area 0.0
    set down 0
    foreach name [lsort $names] {
        set inst [$block findInst $name]
        set size [hold_buffer_size $inst]
        set output [get_pins $name/Y]
        set kept $size
        set start [expr {[dict exists $lowest $name] ? [dict get $lowest $name] : 1}]
        for {set trial $start} {$trial < $size} {incr trial} {
            replace_cell $name HB${trial}xp67_ASAP7_75t_R
            if {[get_property $output slack_min] >= $floor && [get_property $output slack_max] >= 10.0} {
                set kept $trial
                break
            }
        }
        if {$kept == $size} {
            replace_cell $name HB${size}xp67_ASAP7_75t_R
        } else {
            incr down
            set area [expr {$area + ($size - $kept) * 0.054 * 0.27}]
        }
        dict set sizes $name $kept
    }
    puts [format "hold buffers: %d over size 1, %d made smaller, %.2f um2 less" [llength $names] $down $area]
    return $sizes
}

# HOLD AT TT
# The ECO repairs hold at SS and FF only. Where a path's hold slack at TT is below the floor, the cells of its data
# path are made slower one step at a time, from the endpoint back, registers and clock cells apart: a hold buffer
# takes the next larger size, any other cell the next higher threshold voltage (SLVT to LVT to RVT), whose views
# differ from the faster ones in their implant layers only. A step is kept where it raises the path's slack at TT
# and leaves the setup slack through the cell at 10 ps or more; at most 40 steps are taken.
proc slower_master {master_name} {
    if {[regexp {^HB([1-3])xp67_ASAP7_75t_R$} $master_name -> size]} {
        return HB[expr {$size + 1}]xp67_ASAP7_75t_R
    }
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
        return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base] && ![string match HB* $base]} {
        return ${base}_ASAP7_75t_R
    }
    return ""
}

proc typical_hold_path {} {
    return [lindex [find_timing_paths -path_delay min -scenes typical -group_path_count 1] 0]
}

proc raise_typical_hold {floor} {
    set block [ord::get_db_block]
    set steps 0
    set tried {}
    while {$steps < 40} {
        set path [typical_hold_path]
        if {$path eq ""} break
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack >= $floor} break
        set step ""
        foreach pin [lreverse [[$path path] pins]] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $tried $name]} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
            set master [[$inst getMaster] getName]
            set slower [slower_master $master]
            if {$slower eq ""} continue
            dict set tried $name 1
            replace_cell $name $slower
            set after [typical_hold_path]
            set output_pin [get_pins $name/[[$output getMTerm] getName]]
            if {$after ne "" && [sta::time_sta_ui [$after slack]] > $slack && [get_property $output_pin slack_max] >= 10.0} {
                set step "$name $master -> $slower"
                break
            }
            replace_cell $name $master
        }
        if {$step eq ""} {
            puts [format "hold at TT: %.1f ps, no cell on the path left to slow" $slack]
            break
        }
        incr steps
        puts [format "hold at TT: %.1f ps, %s" $slack $step]
    }
    set path [typical_hold_path]
    puts [format "hold at TT after %d steps: %.1f ps" $steps [sta::time_sta_ui [$path slack]]]
}
