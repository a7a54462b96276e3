source flow/settings.tcl
read_db $flow_dir/5_pdn.odb

# WELL TAPS AND END CAPS
# Rows were cut around the macros in the macro step, so the halo here is zero.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
global_connect

foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $flow_dir/6_taps_$net.rpt]} {
        utl::error FLW 40 "$net has parts that do not reach the grid, listed in $flow_dir/6_taps_$net.rpt"
    }
}

save_stage 6_taps
