# ROUTED PARASITICS
# Sign-off's extraction is taken where it was made from the current final.odb, so the repair sees the figures that
# sign-off judged. Otherwise final.odb is extracted once, in a session of its own and before the caller reads its
# database: extract_parasitics re-encodes the wires it reads, and on a database routed further the detailed
# router then found about a million violations.
proc newer {file reference} {
    return [expr {[file exists $file] && [file mtime $file] >= [file mtime $reference]}]
}

set layout $flow_dir/final.odb
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
set slow_spef $signoff_out/parasitics/SS.spef
set fast_spef $signoff_out/parasitics/FF.spef
if {![newer $slow_spef $layout] || ![newer $fast_spef $layout]} {
    set slow_spef $flow_dir/13_eco_start.spef
    set fast_spef $slow_spef
    if {![newer $slow_spef $layout]} {
        set ::env(EXTRACT_DB) $layout
        set ::env(EXTRACT_SPEF) $slow_spef
        exec openroad -no_init -exit flow/extract.tcl >& $flow_dir/logs/13_eco_extract.log
    }
}

# SKEW STAGE'S MOVES
# The skew stage moved the load of each delay stage it took out to the stage's input net. Each session after it
# reads a copy of the SPEF in which that net keeps its routed parasitics with the load at the removed stage's input
# pin, and without the removed stage's net. Dropping those nets and timing them on placement estimates instead
# moved the other leaves on them by up to 17 ps in a trial, which the repair then did not see.
proc splice_skew_moves {} {
    global flow_dir slow_spef fast_spef
    set listed $flow_dir/13_eco_skew.moves
    if {![file exists $listed]} {
        utl::error FLW 122 "$listed is missing: the skew stage has not run"
    }
    if {[file size $listed] == 0} {
        return
    }
    foreach scene {slow fast} {
        set spef [set ${scene}_spef]
        set copy $flow_dir/13_eco_skew_$scene.spef
        exec python3 flow/spef_splice.py $spef $copy $listed
        set ${scene}_spef $copy
    }
}

# Nets that the repair makes or changes are estimated from placement, so the first estimate covers every net and
# the SPEF then replaces it where it has the net. The SDC comes after the SPEF, because at_mean_arrival picks its
# reference registers from the arrivals it sees: on estimated wires it chose ones 48.5 ps late at SS. The SPEF is
# read again after the SDC, since a set_load that follows the first read is timed wrongly until then.
proc read_routed_timing {sdc} {
    global slow_spef fast_spef
    estimate_parasitics -placement
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    read_constraints $sdc
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    puts "parasitics from $slow_spef and $fast_spef"
}

# CHANGED CELLS
# Names of the cells that are new or have another master, against a dict of name to master.
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# CROSSINGS
# Worst slack of the 889 ps bound between the registers of clk and ctl_clk, each direction and corner.
proc report_crossing_bounds {} {
    foreach {from to} {clk ctl_clk ctl_clk clk} {
        set launch [all_registers -clock $from -clock_pins]
        set capture [all_registers -clock $to -data_pins]
        foreach scene {slow fast} {
            set path [lindex [find_timing_paths -path_delay max -from $launch -to $capture -scenes $scene \
                -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
            puts "crossing bound $from to $to at $scene: slack $slack"
        }
    }
}
