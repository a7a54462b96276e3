name,figure,value
lappet_mbp,bench_latency_cycles,12
lappet_mbp,bench_mevents_per_s,374.95
lappet_mbp,cell_area_um2,5627.41
lappet_mbp,core_area_um2,126359
lappet_mbp,die_area_um2,127729
lappet_mbp,excepted_endpoints,178
lappet_mbp,exceptions,10
lappet_mbp,hold_slack_ns,0.006144
lappet_mbp,max_delays_ns,0.889
lappet_mbp,period_ns,0.889
lappet_mbp,power_mw,214.906
lappet_mbp,setup_slack_ns,0.019064
lappet_mbp,synth_cells,36100
lappet_mbp,timed_endpoints,21429
lappet_mbp,wire_length_um,521179
