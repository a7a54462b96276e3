set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The flop whose D pin the net reaches, directly or through one buffer or inverter.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
        if {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
            set output [$inst findITerm Y]
            foreach load [[$output getNet] getITerms] {
                set flop [$load getInst]
                if {[regexp {^SDFH} [[$flop getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                    return $flop
                }
            }
        }
    }
    return "NULL"
}

# SCAN FLOPS BY DOMAIN
# The first stage of each synchronizer (the register capture of sync_cell) is stitched straight into its own
# second stage, so that it feeds nothing but that flop and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set domain {}
foreach flop $flops {
    dict set domain $flop [clock_source [$flop findITerm CLK]]
}
set partner {}
foreach flop $flops {
    if {[regexp {capture$} [$flop getName]]} {
        set second [next_flop [[$flop findITerm QN] getNet]]
        if {$second eq "NULL" || [dict get $domain $second] ne [dict get $domain $flop]} {
            utl::error FLW 60 "synchronizer stage [$flop getName] has no second stage in its domain"
        }
        dict set partner $flop $second
    }
}
set seconds [dict values $partner]
set units {}
foreach flop $flops {
    if {$flop in $seconds} continue
    set members [expr {[dict exists $partner $flop] ? [list $flop [dict get $partner $flop]] : [list $flop]}]
    lappend units [list [lindex [centre $flop] 0] $members]
}
set units [lsort -integer -index 0 $units]

# CHAINS
# Flops are dealt to sixteen chains from west to east, so each chain serves a vertical slice of the die and its
# ports at the top of that slice. A synchronizer pair that would overfill a chain goes to the next one.
set total [llength $flops]
set queue [lmap unit $units {lindex $unit 1}]
set waiting {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members {}
    set count 0
    set pending [concat $waiting $queue]
    set waiting {}
    set queue {}
    foreach unit $pending {
        if {$count < $target && $count + [llength $unit] <= $target} {
            lappend members $unit
            incr count [llength $unit]
        } elseif {$count < $target} {
            lappend waiting $unit
        } else {
            lappend queue $unit
        }
    }
    lappend chains $members
}
if {[llength $queue] || [llength $waiting]} {
    utl::error FLW 61 "[expr {[llength $queue] + [llength $waiting]}] scan units are left over after dealing the chains"
}

# ORDER
# Each chain starts at its scan_in pin and takes the nearest unit next, core-clock flops first and control-clock
# flops after them, so a chain changes domain at most once.
proc port_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_order {units start} {
    set order {}
    lassign $start x y
    while {[llength $units]} {
        set best 0
        set best_distance -1
        set index 0
        foreach unit $units {
            lassign [centre [lindex $unit 0]] ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order {*}$unit
        lassign [centre [lindex $unit end]] x y
    }
    return $order
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set lockups 0
set report [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set by_domain {}
    foreach unit [lindex $chains $chain] {
        dict lappend by_domain [dict get $domain [lindex $unit 0]] $unit
    }
    set start [port_centre "scan_in\[$chain\]"]
    set order {}
    foreach clock [lsort [dict keys $by_domain]] {
        if {$clock ni {clk ctl_clk}} {
            utl::error FLW 62 "scan flops in chain $chain are clocked from '$clock'"
        }
    }
    foreach clock {clk ctl_clk} {
        if {![dict exists $by_domain $clock]} continue
        set part [nearest_order [dict get $by_domain $clock] $start]
        lappend order [list $clock $part]
        set start [centre [lindex $part end]]
    }

    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $scan_in
    }
    set previous $scan_in
    set previous_flop "NULL"
    set length 0
    foreach part $order {
        lassign $part clock members
        # A lockup latch, open while the launching clock is low, holds the last core-clock bit for half a cycle
        # so the control-clock flop after it keeps its hold margin in shift.
        if {$previous_flop ne "NULL"} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            lassign [centre $previous_flop] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            set previous_flop $flop
            incr length
        }
    }

    # scan_out is held low outside shift by an AND with scan_en, so it is constant in functional mode.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    set out [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out
    # The RTL's constant 0 reaches the port through a tie cell, sometimes behind a buffer: remove both.
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} continue
            set tie_net NULL
            if {[regexp {^BUF} [[$driver getMaster] getName]]} {
                set tie_net [[$driver findITerm A] getNet]
            }
            odb::dbInst_destroy $driver
            if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
                set tie_iterms [$tie_net getITerms]
                if {[llength $tie_iterms] == 1 && [regexp {^TIE} [[[[lindex $tie_iterms 0] getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [[lindex $tie_iterms 0] getInst]
                    odb::dbNet_destroy $tie_net
                }
            }
        }
        if {![llength [$old getITerms]]} {
            odb::dbNet_destroy $old
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out
    lassign [port_centre "scan_out\[$chain\]"] x y
    $gate setLocation $x [expr {$y - 2000}]
    $gate setPlacementStatus PLACED
    puts $report "chain $chain length $length domains [join [lmap part $order {lindex $part 0}] ,]"
}
close $report
global_connect
puts "scan chains: $chain_count, flops $total, lockup latches $lockups"
