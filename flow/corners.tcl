# SLOW AND FAST CORNERS
# Every stage from the clock tree on repairs and reports at SS and FF together. The SRAM views are typical only
# and serve both.
proc read_both_corners {} {
    global lib_dir platform
    define_corners slow fast
    foreach {scene corner} {slow SS fast FF} {
        foreach vt {L R SL} {
            foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_*.lib]] {
                read_liberty -corner $scene $lib
            }
        }
        foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram_32x46} {
            read_liberty -corner $scene $platform/lib/NLDM/$macro.lib
        }
        read_liberty -corner $scene views/d2d_tx_phy_$corner.lib
    }
}

# SLOW, TYPICAL AND FAST CORNERS
# The trim stage judges hold at TT as well, where sign-off reports it too.
proc read_three_corners {} {
    global lib_dir platform
    define_corners slow typical fast
    foreach {scene corner} {slow SS typical TT fast FF} {
        foreach vt {L R SL} {
            foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_*.lib]] {
                read_liberty -corner $scene $lib
            }
        }
        foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram_32x46} {
            read_liberty -corner $scene $platform/lib/NLDM/$macro.lib
        }
        read_liberty -corner $scene views/d2d_tx_phy_$corner.lib
    }
}
