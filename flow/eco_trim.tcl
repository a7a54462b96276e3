source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/routed_timing.tcl
source flow/eco_route.tcl
source flow/eco_trim_hold.tcl
read_three_corners
read_db $flow_dir/13_eco.odb
set ::clock_tree_built 1
set_wire_estimates
set_mesh_resistance
dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRIM ON THE ROUTED RESULT
# After the ECO's rounds the layout carries more cell area and wire than it needs:
# - hold buffers of four stages where fewer do (flow/eco_trim_hold.tcl), judged in shift by a session of its own
#   (flow/eco_trim_shift.tcl) and in func here, at SS, TT and FF on the routed parasitics;
# - paths whose hold slack at TT, which the ECO does not time, is under the floor (flow/eco_trim_hold.tcl);
# - two-pin signal nets that run well past the half-perimeter of their pins: in the ninth run's database after the
#   ECO trial (runs/eco_01.rst, trial D) 259 nets ran more than 5 um past it, 3,453 um in all, where release 1.0's
#   database had 232 nets and 3,027 um. The detours come from the state of the routing when each net was routed,
#   and these nets are routed again on the finished layout.
# The result is kept only where cell area and routed wire are both no larger than before, timing stays at or above
# its floors and the router leaves no violation; otherwise 13_eco.odb is left as it was.
exec openroad -no_init -exit flow/eco_trim_shift.tcl >& $flow_dir/logs/13_eco_trim_shift.log
set lowest {}
set handle [open $flow_dir/13_eco_trim_shift.sizes]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name size
    dict set lowest $name $size
}
close $handle

# Routed length of each net, from the detailed route.
proc routed_lengths {names file} {
    report_wire_length -net $names -detailed_route -file $file
    set lengths {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
            dict set lengths $name $length
        }
    }
    close $handle
    return $lengths
}

proc total_routed_length {} {
    utl::teeStringBegin
    report_wire_length -detailed_route -summary
    set log [utl::teeStringEnd]
    set total 0
    set layers 0
    foreach {-> length} [regexp -all -inline -line {^M\d+\s+([0-9.]+)um} $log] {
        set total [expr {$total + $length}]
        incr layers
    }
    if {!$layers} {
        utl::error FLW 125 "the wire length report has no layer lines"
    }
    return $total
}

proc pin_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set detour_limit [expr {[info exists ::env(TRIM_DETOUR_UM)] ? $::env(TRIM_DETOUR_UM) : 5.0}]
set two_pin {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    lappend two_pin [$net getName]
}
set lengths [routed_lengths $two_pin $flow_dir/13_eco_trim_lengths.txt]
set detours {}
set excess 0
foreach name $two_pin {
    if {![dict exists $lengths $name]} continue
    set net [$block findNet $name]
    set over [expr {[dict get $lengths $name] - [pin_half_perimeter $net] / double($dbu)}]
    if {$over > $detour_limit} {
        lappend detours $net
        set excess [expr {$excess + $over}]
    }
}
set wire_before [total_routed_length]
puts [format "trim: %d two-pin nets over %.1f um past their pins' half-perimeter, %.0f um in all; routed wire %.0f um" \
    [llength $detours] $detour_limit $excess $wire_before]

proc read_three_spef {spef} {
    foreach scene {slow typical fast} {
        read_spef -corner $scene $spef
    }
}
proc worst_slacks {} {
    set slacks {}
    foreach {scene side} {slow max slow min typical min fast min} {
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    }
    return $slacks
}
estimate_parasitics -placement
read_three_spef $flow_dir/13_eco.spef
read_constraints constraints/lappet_mbp_func.sdc
read_three_spef $flow_dir/13_eco.spef
report_stage_figures 13_eco_trim_start
set slacks_before [worst_slacks]
set area_before [rsz::design_area]
puts [format "trim start: setup %.1f ps at SS, hold %.1f / %.1f / %.1f ps at SS / TT / FF, design area %.2f um2" \
    {*}$slacks_before [expr {$area_before * 1e12}]]

remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
trim_hold_buffers $trim_hold_floor $lowest
raise_typical_hold $trim_hold_floor
report_stage_figures 13_eco_trim_repair

foreach net $detours {
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
set changed [eco_legalize $before]
eco_reroute $changed 13_eco_trim
save_stage 13_eco_trim

# JUDGEMENT ON THE NEW ROUTING
set ::env(EXTRACT_DB) $flow_dir/13_eco_trim.odb
set ::env(EXTRACT_SPEF) $flow_dir/13_eco_trim.spef
exec openroad -no_init -exit flow/extract.tcl >& $flow_dir/logs/13_eco_trim_extract.log
read_three_spef $flow_dir/13_eco_trim.spef
report_stage_figures 13_eco_trim
lassign [worst_slacks] setup hold_slow hold_typical hold_fast
lassign $slacks_before setup_before hold_slow_before hold_typical_before hold_fast_before
set area_after [rsz::design_area]
set wire_after [total_routed_length]
set handle [open $flow_dir/13_eco_trim_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set verdict [expr {$wire_after <= $wire_before && $area_after <= $area_before && $violations == 0 \
    && $setup >= min($setup_before, 10.0) && $hold_slow >= min($hold_slow_before, 10.0) \
    && $hold_typical >= min($hold_typical_before, 10.0) && $hold_fast >= min($hold_fast_before, 10.0) \
    ? "kept" : "not kept"}]
puts [format "trim %s: routed wire %.0f -> %.0f um, design area %.2f -> %.2f um2, setup %.1f -> %.1f ps at SS, hold %.1f / %.1f / %.1f -> %.1f / %.1f / %.1f ps at SS / TT / FF, %d router violations" \
    $verdict $wire_before $wire_after [expr {$area_before * 1e12}] [expr {$area_after * 1e12}] $setup_before $setup \
    $hold_slow_before $hold_typical_before $hold_fast_before $hold_slow $hold_typical $hold_fast $violations]
if {$verdict eq "kept"} {
    file copy -force $flow_dir/13_eco.figures $flow_dir/13_eco_untrimmed.figures
    file copy -force $flow_dir/13_eco_trim.odb $flow_dir/13_eco.odb
    file copy -force $flow_dir/13_eco_trim.spef $flow_dir/13_eco.spef
    file copy -force $flow_dir/13_eco_trim.figures $flow_dir/13_eco.figures
}
