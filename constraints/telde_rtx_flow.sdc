source [file join $::env(PROJECT_ROOT) constraints telde_rtx_func.sdc]

# The flow leaves the test pins free, so that shift paths and the test-mode paths between the ring and core registers get hold repair at the functional clock.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# scan_en matters only in shift mode, whose own run times it at the shift clock, and the functional mode holds it at 0. At the functional period its setup would only draw repair onto paths that never carry data at that speed, so the flow keeps just its hold. scan_in stays timed, because the functional mode times it into the scan-data pins.
set_false_path -setup -from [get_ports scan_en]

# test_mode is static, set while the clocks are stopped, so its path into the test clock mux is no clock gating check.
set_false_path -from [get_ports test_mode]

# With test_mode free the ring registers also see clk. The ring pins belong to ring_clk in functional mode and are judged against clk only in the shift mode's own run, so the mixed pairs are left out here.
set_false_path -from [get_clocks ring_clk] -through [get_ports {ring_in_valid ring_in_data[*]}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports {ring_out_valid ring_out_data[*]}]

# In shift mode the ring inputs are timed against clk, which reaches the ring registers through the test clock mux about 100 ps after the reference register, and run signoff-4 missed their hold there by up to 32.8 ps at FF. Their hold is therefore repaired against clk at the shift mode's minimum input delay of 0. No maximum delay is given, so no setup path arises at the functional period.
set_input_delay {*}$outside -min 0 -add_delay [get_ports {ring_in_valid ring_in_data[*]}]
