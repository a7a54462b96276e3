source flow/settings.tcl
read_db $flow_dir/5_pdn.odb

# WELL TAPS AND END CAPS
# Rows were cut around the macros in the macro step, so no halo is given here.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
global_connect

# The taps sit on the rails that the grid check passed, so only their own supply pins are checked.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 40 "[$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
        }
    }
}

save_stage 6_taps
