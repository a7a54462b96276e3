source flow/settings.tcl
read_db $flow_dir/4_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, sparse M5 straps, and a mesh on M8 and M9 that only the supply uses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 and V7 arrays need 0.078 um between cuts and V8 arrays 0.114 um, which pdngen's default arrays do not keep.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAMs' supply pins are M4 stripes across the macro, reached by the M5 straps that run over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram7_64x256 fakeram_32x46} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# PHY GRID
# The PHY's supply pins are M7 straps, fed from the M8 mesh straps that cross it.
define_pdn_grid -name phy -voltage_domains CORE -macro -cells d2d_tx_phy
add_pdn_connect -grid phy -layers {M7 M8} -cut_pitch 0.078

pdngen

set_mesh_resistance

# CONNECTIVITY
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $flow_dir/5_pdn_$net.rpt]} {
        utl::error FLW 30 "$net has parts that do not reach the grid, listed in $flow_dir/5_pdn_$net.rpt"
    }
}

save_stage 5_pdn
