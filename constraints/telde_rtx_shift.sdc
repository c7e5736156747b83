current_design telde_rtx

# clk, scan shift and capture
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode selects clk at the test clock mux, so the ring-domain registers shift and capture on clk and ring_clk reaches no register. scan_en stays free to time both shift and capture.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every synchronous port, from the tester
set shift_inputs [get_ports {send_req_valid send_req_data[*] grant_ready cpl_ready rtx_ready ack_valid ack_data[*] ring_in_valid ring_in_data[*] scan_en test_mode scan_in[*]}]
set shift_outputs [get_ports {send_req_ready grant_valid grant_data[*] cpl_valid cpl_data[*] rtx_valid rtx_data[*] ack_ready ring_out_valid ring_out_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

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
