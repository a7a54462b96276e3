set flow_dir $::env(FLOW_DIR)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# PIN ACCESS
# Every via onto a standard cell's M1 pin lies inside the pin's M1. A V1 landing that stands out of the pin leaves
# short edges a few nanometres from the cell's other M1, closer than the design rule manual's spacing at short edges
# (25 nm tip to side, 27 and 31 nm tip to tip), which the technology LEF does not give the router. Pin access,
# the detailed route and every ECO route take these options.
set via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_lef views/d2d_tx_phy.lef

# TIMING VIEWS
# The SRAM views are typical only and are read at every corner; the SDC derates them.
proc read_corner_libs {corner} {
    global lib_dir platform
    foreach vt {L R SL} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_*.lib]] {
            read_liberty $lib
        }
    }
    foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram_32x46} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_liberty views/d2d_tx_phy_$corner.lib
}

# CONSTRAINTS
# A get_* that matches nothing is only a warning in OpenSTA, so the log of read_sdc is searched for one.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $log]
    if {[llength $unmatched]} {
        utl::error FLW 1 "$sdc names objects that do not exist:\n[join $unmatched \n]"
    }
}

# PARASITIC ESTIMATES
proc set_wire_estimates {} {
    global platform
    source $platform/setRC.tcl
    # Clock nets run on M5 and above, so the platform's 51 ohm/um clock estimate is replaced.
    set_wire_rc -clock -layer M5
}

# The kit gives M8, M9 and V8 no resistance. The values below (0.401 ohm a square at the 40 nm minimum width,
# 6.3 ohm a cut) are the ones that the sign-off drop analysis takes, so the flow's own estimates agree with it.
proc set_mesh_resistance {} {
    set_layer_rc -layer M8 -resistance 1.0025E-02
    set_layer_rc -layer M9 -resistance 1.0025E-02
    set_layer_rc -via V8 -resistance 6.30E-03
}

proc block_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
    set names [list [$a getName] [$b getName]]
    if {[lindex $names 0] eq [lindex $names 1]} {
        return 0
    }
    return [expr {[lindex [lsort -dictionary $names] 0] eq [lindex $names 0] ? -1 : 1}]
}

proc dont_use_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DLL*}
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
}
