set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ctl_clk -period 4000 [get_ports ctl_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low, so every scan mux selects D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, and the PHY's views carry the data sheet's single figures at every corner,
# so all of them are derated 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeram_32x46 */d2d_tx_phy}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeram_32x46 */d2d_tx_phy}]

# EVENT PORT AND STATUS (clk)
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -max 355 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs
set status_outputs [get_ports {st_link_up st_clear_busy st_error}]
set_output_delay {*}$core -max 490 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# SCAN INPUTS (clk)
# In functional mode scan_in reaches only SI pins, which the low scan_en deselects. The paths are timed with the
# event port's budget so that they keep a bound.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 355 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

# CONTROL PORT (ctl_clk)
set control [at_mean_arrival ctl_clk]
set control_inputs [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$control -max 2000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set control_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$control -max 2000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# CROSSINGS BETWEEN clk AND ctl_clk
# The clocks are asynchronous and meet only in the handshake synchronizers and the held address, data and read data.
# Each direction is bounded to one core period so the held words settle before the synchronized request is seen.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, so only the bound above is kept.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]

# RESETS
# Both resets assert asynchronously and are released through their own synchronizers, so they are bounded, not timed.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# Hold is meaningless for an asynchronous assertion, so only the bound above is kept.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# PHY LANES
# d2d_lane and d2d_fclk are analog outputs wired straight from the PHY, with no arcs and no constraint.
