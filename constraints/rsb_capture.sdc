# CLOCKS
# Every group captures on scan_clk_0 at 100 MHz
create_clock -name scan_clk_0 -period 10000 -waveform {0 5000} [get_ports scan_clk_0]
set_clock_uncertainty -setup 150 [get_clocks scan_clk_0]
set_clock_uncertainty -hold 8 [get_clocks scan_clk_0]

# MODE
# Capture mode: test_mode high, so the group muxes pass the test clocks. scan_en stays free and is timed.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: the test controller holds scan_clk_1 low, so every group mux passes only scan_clk_0.
set_case_analysis 0 [get_ports scan_clk_1]
# Capture mode: the test controller holds scan_clk_2 low, as scan_clk_1.
set_case_analysis 0 [get_ports scan_clk_2]

source constraints/rsb_common.tcl
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode}]

# SCAN_CLK_0: WEST, EAST AND NORTH PORTS
set test_outside [at_mean_arrival scan_clk_0]
set_input_delay {*}$test_outside -max 400 [get_ports {ing_valid ing_first ing_a[*] ing_b[*] ing_timing[*]}]
set_input_delay {*}$test_outside -min 0 [get_ports {ing_valid ing_first ing_a[*] ing_b[*] ing_timing[*]}]

set_input_delay {*}$test_outside -max 500 [get_ports {det_ready cmd_valid cmd_op[*] cmd_pair}]
set_input_delay {*}$test_outside -min 0 [get_ports {det_ready cmd_valid cmd_op[*] cmd_pair}]
set_output_delay {*}$test_outside -max 500 [get_ports {det_valid det_data[*] det_last cmd_ready cmd_rsp_valid cmd_rsp_error land_valid land_pair}]
set_output_delay {*}$test_outside -min 0 [get_ports {det_valid det_data[*] det_last cmd_ready cmd_rsp_valid cmd_rsp_error land_valid land_pair}]

set_input_delay -clock scan_clk_0 -max 4500 [get_ports {ring_rst_n ring_in_valid ring_in_frame[*] ring_node_id[*]}]
set_input_delay -clock scan_clk_0 -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_frame[*] ring_node_id[*]}]
set_output_delay -clock scan_clk_0 -max 4500 [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay -clock scan_clk_0 -min 0 [get_ports {ring_out_valid ring_out_frame[*]}]

# RESET
# core_rst_n is asynchronous and enters only the reset synchronizer. Its wire is bounded to one core period and has no
# hold relation to scan_clk_0.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# SOUTH: SCAN PORTS
# scan_en is timed here, to every SE pin, clock gate and SRAM enable.
set_input_delay -clock scan_clk_0 -max 2000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -clock scan_clk_0 -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay -clock scan_clk_0 -max 2000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk_0 -min 0 [get_ports {scan_out[*]}]
