set database $::env(DATABASE)
if {![file exists $database]} {
    puts "SLVT SHARE FAIL: $database is missing"
    exit 1
}
read_db $database
set limit 25.0

# STANDARD CELLS BY VT
# Taps, fillers and decaps carry no logic and are left out, as in the cell count of the specification.
array set count {R 0 L 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    incr count($vt)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {[llength $unknown] || $total == 0} {
    puts "SLVT SHARE FAIL: [llength $unknown] cells of no known Vt ([lrange [lsort -unique $unknown] 0 4]), $total standard cells"
    exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "standard cells %d: SLVT %d, LVT %d, RVT %d" $total $count(SL) $count(L) $count(R)]
if {$share > $limit} {
    puts [format "SLVT SHARE FAIL: %.1f%% of standard cells are SLVT, above %.0f%%" $share $limit]
    exit 1
}
puts [format "SLVT SHARE PASS: %.1f%% of standard cells are SLVT (at most %.0f%%)" $share $limit]
