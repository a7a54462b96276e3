source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/routed_timing.tcl
source flow/eco_route.tcl
read_both_corners
read_db $flow_dir/13_eco_shift.odb
set ::clock_tree_built 1
set_wire_estimates
set_mesh_resistance
dont_use_cells
set block [ord::get_db_block]

# STARTING STATE
# Each cell's master and place are kept, so that only nets at new, resized or moved cells lose their wires. The
# cells that the shift session added or resized count as changed.
set shift_cells {}
set handle [open $flow_dir/13_eco_shift.cells]
foreach name [split [string trim [read $handle]] \n] {
    dict set shift_cells $name 1
}
close $handle
set before {}
foreach inst [$block getInsts] {
    if {[dict exists $shift_cells [$inst getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# INCREMENTAL ROUTE
remove_fillers
global_route -start_incremental

# SHIFT CELLS
# The incremental global route sees only nets that change after it has started, so every pin of the shift
# session's cells is connected again here. A net that the shift session made has neither wires nor guides, and
# connecting it again did not bring it into the route: in a trial on the ninth run's database 17 of the 42 new
# nets of the shift session's hold buffers were left without guides, and with this loop alone, before the repair,
# all 42. Each such net is therefore made again after the route has started, as the scan output buffers' nets are
# below, and takes its pins over from the old one.
set renewed 0
foreach name [dict keys $shift_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
            set net_name [$net getName]
            $net rename "${net_name}_shift"
            set fresh [odb::dbNet_create $block $net_name]
            foreach pin [$net getITerms] {
                $pin disconnect
                $pin connect $fresh
            }
            odb::dbNet_destroy $net
            incr renewed
            continue
        }
        $iterm disconnect
        $iterm connect $net
    }
}
puts "shift session nets made again: $renewed"

# SKEW NETS
# The nets that took the loads of the skew stage's removed delay stages have no wires, and are connected again so
# that the incremental route takes them.
set skew_nets {}
set handle [open $flow_dir/13_eco_skew.nets]
foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 121 "skew net $name is not in the database"
    }
    lappend skew_nets $net
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
close $handle
puts "skew nets to route: [llength $skew_nets]"

# SCAN OUTPUT BUFFERS
# buffer_ports leaves the scan outputs alone, because case analysis holds them at 0 in func mode, so each gets
# its buffer here. The buffers are added after the incremental global route has started, which then routes their
# new nets: added before it, the nets stayed without a route and sign-off found them open.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} continue
    # A buffer from an earlier ECO is kept. Its input net is connected again where it has no wires, so that the
    # incremental route takes it.
    if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set gated [$input getNet]
        if {$gated ne "NULL" && [$gated getWire] eq "NULL"} {
            $input disconnect
            $input connect $gated
        }
        continue
    }
    set gated [odb::dbNet_create $block "[$net getName]_gated"]
    $driver disconnect
    $driver connect $gated
    set buffer [odb::dbInst_create $block $port_buffer "[$net getName]_buffer"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2000}]
    $buffer setPlacementStatus PLACED
}

# FUNC TIMING
# The netlist edits above come ahead of the parasitics, because the estimator refuses a repair after edits that it
# has not estimated (EST-0104), and estimating them again would replace the SPEF.
splice_skew_moves
read_routed_timing constraints/lappet_mbp_func.sdc
report_stage_figures 13_eco_start

# FUNC REPAIR
# Setup is repaired to 20 ps on the estimates: the ninth full run's repair to zero lost 10 ps once the changed nets
# were routed. Hold is repaired with setup kept 15 ps clear, never at its cost. The 12 ps hold margin covers the new
# nets, which are timed on placement estimates until they are routed and extracted (10 ps left 9.2 ps at FF).
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 6 -skip_last_gasp
repair_timing -hold -setup_margin 15 -hold_margin 12 -max_buffer_percent 3
report_crossing_bounds
report_stage_figures 13_eco_repair

# LEGALIZATION AND ROUTE
# flow/eco_route.tcl: only new and resized cells move, their nets are routed again incrementally, and the detailed
# router finishes them.
set changed [eco_legalize $before]
eco_reroute $changed 13_eco

# The skew stage's emptied nets go now that the route is done.
set handle [open $flow_dir/13_eco_skew.emptied]
foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 123 "emptied net $name is missing or connected again"
    }
    odb::dbNet_destroy $net
}
close $handle

save_stage 13_eco

# FIGURES ON THE NEW ROUTING
set ::env(EXTRACT_DB) $flow_dir/13_eco.odb
set ::env(EXTRACT_SPEF) $flow_dir/13_eco.spef
exec openroad -no_init -exit flow/extract.tcl >& $flow_dir/logs/13_eco_extract_after.log
read_spef -corner slow $flow_dir/13_eco.spef
read_spef -corner fast $flow_dir/13_eco.spef
report_stage_figures 13_eco
