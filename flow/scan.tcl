source flow/settings.tcl
read_db $flow_dir/6_taps.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQNx* becomes the SDFHx* of the same drive and Vt, with the same name and the same D, CLK and QN nets.
# odb can't swap masters whose pins differ, so each flop is recreated. SE goes to scan_en now, and SI is
# stitched by placement after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 50 "the design has no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
global_connect
puts "scan flops: $swapped, flops left without scan: $left"

save_stage 7_scan
