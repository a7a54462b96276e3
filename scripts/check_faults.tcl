set kind $::env(FAULT)
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

switch $kind {
    chain_bypass {
        # The chain skips one scan flop, whose SI net goes straight to the flop after it
        foreach inst [$block getInsts] {
            if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
            set next ""
            foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
                if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $iterm
                }
            }
            if {$next eq ""} continue
            set into [[$inst findITerm SI] getNet]
            $next disconnect
            $next connect $into
            puts "[$inst getName] is bypassed"
            break
        }
    }
    slvt_swap {
        # Every third LVT cell becomes its SLVT twin
        set index 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
            if {[incr index] % 3} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
            }
        }
    }
}
write_db $::env(FAULT_DATABASE)
