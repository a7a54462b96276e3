# WORST PATHS BY STRUCTURE
# Endpoints are found by the registers' RTL names and by the level-store macros' input pins. The rank unit's
# E6 outputs take the names of the top-level nets that they drive.
proc flop_inputs {pattern} {
    set pins {}
    foreach cell [get_cells -quiet -regexp $pattern] {
        if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} continue
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
    }
    return $pins
}

proc macro_inputs {master pins} {
    set found {}
    foreach inst [instances_of $master] {
        foreach pin $pins {
            lappend found {*}[get_pins -quiet "[$inst getName]/$pin*"]
        }
    }
    return $found
}

proc report_group {title pins handle} {
    if {![llength $pins]} {
        puts $handle "$title: no endpoints found"
        return
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    if {$path eq ""} {
        puts $handle "$title: no timed path"
        return
    }
    puts $handle [format "%-44s slack %8.1f ps  endpoints %5d  worst at %s" $title \
        [sta::time_sta_ui [$path slack]] [llength $pins] [get_full_name [$path pin]]]
}

set handle [open $flow_dir/place_paths.txt w]
report_group "rank stage 1 (E3)" [flop_inputs {^u_rank_unit\.(g_byte_count|g_group_count|group_count|masked_next|masked\[|early_).*}] $handle
report_group "rank stage 2 (E4)" [flop_inputs {^u_rank_unit\.(masked_count|hot|ahead|cumulative).*}] $handle
report_group "rank stage 3 (E5)" [flop_inputs {^u_rank_unit\.(candidate|depth|total|late_).*}] $handle
report_group "rank stage 4 (E6)" [flop_inputs {^e6_(depth|top10|has1[01]|tick1[01]).*}] $handle
report_group "level-store write, all 16 banks (E8)" [macro_inputs fakeram7_2048x39 {wd_in we_in addr_in ce_in}] $handle
report_group "base subtract and window check (E2)" [flop_inputs {^u_ingress\.e2_.*}] $handle
report_group "level-store read mux (E7)" [flop_inputs {^(u_level_store\.g_half.*old_|e8_moved_word).*}] $handle
report_group "PHY data" [get_pins -quiet -of_objects [get_cells -quiet -regexp {^u_phy$}] -filter "direction == input && name != clk"] $handle
close $handle
puts [exec cat $flow_dir/place_paths.txt]

report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} -digits 1 > $flow_dir/place_worst_paths.txt
