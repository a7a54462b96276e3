source flow/settings.tcl
read_corner_libs $corner
read_db $flow_dir/7_scan.odb
read_constraints constraints/lappet_mbp_func.sdc
set_wire_estimates
dont_use_cells

# Until the tree is built the PHY's clock pin is modelled 140 ps early, as the tree will deliver it to make up for
# the PHY's internal clock latency.
set phy [lindex [instances_of d2d_tx_phy] 0]
set_clock_latency -140 [get_pins -of_objects [get_cells [$phy getName]] -filter "name == clk"]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
# The PHY lanes are analog and must stay wired straight to their ports.
set_dont_touch [get_nets {d2d_lane[*] d2d_fclk}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# CONSTRAINED ENDPOINTS
# The PHY lanes are left out: they are analog ports with no arcs.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set gaps {}
foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {[string match d2d_lane* $name] || $name eq "d2d_fclk"} continue
        lappend gaps $name
    } elseif {[regexp {^Warning: There (are|is) \d+ (clocks?|combinational loops?|.*multiple clocks).*} $line]} {
        lappend gaps $line
    }
}
if {[llength $gaps]} {
    utl::error FLW 70 "check_setup found [llength $gaps] timing gaps:\n[join $gaps \n]"
}

# SUPPLY CONNECTIONS
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 71 "[$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
        }
    }
}

report_worst_slack -max
report_tns
save_stage 8_global_place
