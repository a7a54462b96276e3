source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/routed_timing.tcl
read_both_corners
read_db $flow_dir/final.odb
set ::clock_tree_built 1
set_wire_estimates
set_mesh_resistance
dont_use_cells
read_routed_timing constraints/lappet_mbp_func.sdc
report_stage_figures 13_eco_skew_start
set block [ord::get_db_block]

# SKEW ON ROUTED ARRIVALS
# The tree and the global route pad each leaf to the mean arrival of its estimate, and the detailed route does not
# keep that balance: on the routed database some leaves arrive late, and the paths that they launch lose setup by
# as much. Where the registers below a delay stage launch a path with less than 15 ps of setup slack at SS, and the
# paths that they capture have room for the stage's delay, the stage is taken out, its loads moving to its input
# net. The registers then launch earlier by one stage and capture earlier by as much. One stage is taken out at
# most above any register, and a stage over fewer registers first, so a leaf moves on its own where its leaf alone
# is late. Stages above an SRAM, the PHY or a port are left alone: their leads are set by the tree. No stage is
# taken out where its registers would then arrive more than 20 ps before the mean of all registers, so the spread
# and the port registers' offsets from the mean do not grow, nor where the paths that the registers launch would be
# left below -30 ps of hold. Hold below the margin is repaired by the shift and func sessions that follow.
set setup_margin 15e-12
set hold_floor -30e-12
set early_floor 20e-12

proc pin_slack {iterm side} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
        return ""
    }
    # The property is in the SDC's unit (ps); the stage works in seconds.
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || ![string is double -strict $slack]} {
        return ""
    }
    return [sta::time_ui_sta $slack]
}

proc rise_arrival {iterm scene} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [dict get $arrival clk $scene]
}

# The clock pins below a net, through buffers and clock gates; the second result says whether any of them is not a
# register's (an SRAM, the PHY, a port).
proc clock_sinks {net} {
    set found {}
    set other 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[llength [$current getBTerms]]} {
            set other 1
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master]} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                if {![[$inst getMaster] isCore] || ![regexp {^(DFF|SDF|DLL)} $master]} {
                    set other 1
                }
                lappend found $iterm
                continue
            }
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return [list $found $other]
}

sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] name pins means
set register_mean [dict get $means slow]
set candidates {}
foreach inst [$block getInsts] {
    if {![string match clk_delay* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    # A stage with one load, so that the load takes the stage's place on the input net's routed parasitics.
    if {[llength [[$output getNet] getITerms]] != 2 || [llength [[$output getNet] getBTerms]]} continue
    lassign [clock_sinks [$output getNet]] sinks other
    if {$other || ![llength $sinks]} continue
    # Worst setup and hold of the paths that the registers launch (their outputs) and capture (their data inputs).
    set launch_setup 1; set capture_setup 1; set launch_hold 1
    foreach sink $sinks {
        foreach iterm [[$sink getInst] getITerms] {
            if {$iterm eq $sink || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set slack [pin_slack $iterm max]
                if {$slack ne "" && $slack < $launch_setup} { set launch_setup $slack }
                set slack [pin_slack $iterm min]
                if {$slack ne "" && $slack < $launch_hold} { set launch_hold $slack }
            } elseif {[$iterm isInputSignal]} {
                set slack [pin_slack $iterm max]
                if {$slack ne "" && $slack < $capture_setup} { set capture_setup $slack }
            }
        }
    }
    if {$launch_setup >= $setup_margin} continue
    set sum 0
    foreach sink $sinks {
        set sum [expr {$sum + [rise_arrival $sink slow]}]
    }
    set sinks_mean [expr {$sum / [llength $sinks]}]
    set delay_slow [expr {[rise_arrival $output slow] - [rise_arrival $input slow]}]
    set delay_fast [expr {[rise_arrival $output fast] - [rise_arrival $input fast]}]
    set before [expr {min($launch_setup, $capture_setup)}]
    set after [expr {min($launch_setup + $delay_slow, $capture_setup - $delay_slow)}]
    if {$after < $before + 2e-12 || $launch_hold - $delay_slow < $hold_floor} continue
    if {$sinks_mean - $delay_slow < $register_mean - $early_floor} continue
    lappend candidates [list [$inst getName] $launch_setup [llength $sinks] $capture_setup $launch_hold \
        $delay_slow $delay_fast [lmap sink $sinks {$sink getId}]]
}

# Worst launch first, then the stage with the fewest registers below it, then by name, so that of two stages in one
# chain over the same registers the first by name goes, and a leaf's own stage before a stage over several leaves.
set candidates [lsort -real -index 1 [lsort -integer -index 2 [lsort -index 0 $candidates]]]
set taken {}
set chosen {}
foreach candidate $candidates {
    set overlap 0
    foreach id [lindex $candidate 7] {
        if {[dict exists $taken $id]} {
            set overlap 1
            break
        }
    }
    if {$overlap} continue
    foreach id [lindex $candidate 7] {
        dict set taken $id 1
    }
    lappend chosen $candidate
}

# REMOVAL
# Each chosen stage's load moves to its input net, whose wires are removed so that the ECO routes it again. The
# moves are listed for the later sessions, which time the input net on its routed parasitics with the load in the
# removed stage's place (flow/spef_splice.py) until it is routed again.
set report [open $flow_dir/13_eco_skew.txt w]
puts $report "# registers mean at SS [format %.1f [expr {$register_mean * 1e12}]] ps\nstage\tregisters\tlaunch_setup_ps\tcapture_setup_ps\tlaunch_hold_ps\tdelay_SS_ps\tdelay_FF_ps\tnet"
set rerouted {}
set emptied {}
set moves {}
foreach candidate $chosen {
    lassign $candidate name launch_setup count capture_setup launch_hold delay_slow delay_fast
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set kept [$input getNet]
    set removed [$output getNet]
    set load {}
    foreach iterm [$removed getITerms] {
        if {$iterm ne $output} {
            set load $iterm
        }
    }
    lappend moves [list [$kept getName] [$removed getName] $name A [[$load getInst] getName] \
        [[$load getMTerm] getName] [[[$load getInst] getMaster] getName]]
    $load disconnect
    $load connect $kept
    foreach net [list $kept $removed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    odb::dbInst_destroy $inst
    lappend rerouted [$kept getName]
    lappend emptied [$removed getName]
    puts $report [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $name $count [expr {$launch_setup * 1e12}] \
        [expr {$capture_setup * 1e12}] [expr {$launch_hold * 1e12}] [expr {$delay_slow * 1e12}] \
        [expr {$delay_fast * 1e12}] [$kept getName]]
}
close $report
set handle [open $flow_dir/13_eco_skew.moves w]
foreach move $moves {
    puts $handle [join $move " "]
}
close $handle
set handle [open $flow_dir/13_eco_skew.nets w]
puts -nonewline $handle [join [lsort -unique $rerouted] \n]
close $handle
# The removed stages' output nets are left empty and taken out after the ECO's detailed route. A net destroyed
# here gives its place to a net that the shift session makes, and the ECO's incremental global route then left
# each such net without a route (17 hold buffer outputs in the first trial on the ninth run's database).
set handle [open $flow_dir/13_eco_skew.emptied w]
puts -nonewline $handle [join $emptied \n]
close $handle
puts "delay stages considered: [llength $candidates], taken out: [llength $chosen]"
save_stage 13_eco_skew
