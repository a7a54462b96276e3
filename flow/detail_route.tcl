source flow/settings.tcl
read_db $flow_dir/11_global_route.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route {*}$via_in_pin \
    -output_drc $flow_dir/12_detail_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# UNROUTED NETS
set open 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr open
    }
}
puts "nets without wires: $open"

save_stage 12_detail_route
