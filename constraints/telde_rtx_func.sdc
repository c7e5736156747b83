current_design telde_rtx

# clk
create_clock -name clk -period 1204.8 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds the test pins low: the test clock mux then passes ring_clk, and the clock gates and scan flip-flops take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# west edge, transport scheduler
set_input_delay {*}$outside -max 480 [get_ports {send_req_valid send_req_data[*] grant_ready}]
set_input_delay {*}$outside -min 0 [get_ports {send_req_valid send_req_data[*] grant_ready}]
set_output_delay {*}$outside -max 480 [get_ports {send_req_ready grant_valid grant_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {send_req_ready grant_valid grant_data[*]}]

# west edge, completions
set_input_delay {*}$outside -max 430 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 430 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]

# west edge, packet builder
set_input_delay {*}$outside -max 540 [get_ports rtx_ready]
set_input_delay {*}$outside -min 0 [get_ports rtx_ready]
set_output_delay {*}$outside -max 540 [get_ports {rtx_valid rtx_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rtx_valid rtx_data[*]}]

# east edge, receive parser
set_input_delay {*}$outside -max 600 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$outside -max 600 [get_ports ack_ready]
set_output_delay {*}$outside -min 0 [get_ports ack_ready]

# south edge, register ring
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# south edge, test pins
set_input_delay {*}$outside -max 600 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Ring requests reach clk through two-stage synchronizers, and the held request fields are read only after the synchronized request arrives, so the transfer is bounded rather than timed to an edge.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across the same crossing has no common edge to be judged against.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledges and read data return to the ring domain through two-stage synchronizers and are held while the acknowledge is high.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold across the same crossing has no common edge to be judged against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# rst_n and ring_rst_n assert asynchronously and reach only the first stages of their reset synchronizers.
set_max_delay 1200 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no launching edge, so hold is not judged on it.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship a typical view only, so their own delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_64x256 */fakeregfile_64x64}]
