# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Functional mode: test_mode low, so every group mux passes core_clk or ring_clk and scan_in reaches no flop.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en low, so the flops take D and the SRAM chip enables follow their requests.
set_case_analysis 0 [get_ports scan_en]

# BIST mode: the sequencer's run register holds every bank port on the BIST requests, so only BIST paths reach the
# macros. Each bank port keeps a registered copy (bist_active_q) that steers its macro inputs, and synthesis merges
# bist_active with bist_running in rsb_bist, which behave alike. DFFHQN and its SDFH twin have only QN, which carries
# the inverse of the register.
set_case_analysis 0 [get_pins {u_bist.bist_running*/QN}]
set_case_analysis 0 [get_pins {u_bank_s*_b*.bist_active_q*/QN u_tbank_p*.bist_active_q*/QN}]

source constraints/rsb_common.tcl

# CORE_CLK: WEST, INGEST
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports {ing_valid ing_first ing_a[*] ing_b[*] ing_timing[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ing_valid ing_first ing_a[*] ing_b[*] ing_timing[*]}]

# CORE_CLK: EAST, DETECTOR AND COMMANDS
set_input_delay {*}$core_outside -max 500 [get_ports {det_ready cmd_valid cmd_op[*] cmd_pair}]
set_input_delay {*}$core_outside -min 0 [get_ports {det_ready cmd_valid cmd_op[*] cmd_pair}]
set_output_delay {*}$core_outside -max 500 [get_ports {det_valid det_data[*] det_last cmd_ready cmd_rsp_valid cmd_rsp_error land_valid land_pair}]
set_output_delay {*}$core_outside -min 0 [get_ports {det_valid det_data[*] det_last cmd_ready cmd_rsp_valid cmd_rsp_error land_valid land_pair}]

# CORE_CLK: RESET
# core_rst_n is asynchronous and enters only the reset synchronizer. Its wire is bounded to one core period and has no
# hold relation to core_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# RING_CLK: NORTH, RING
set_input_delay -clock ring_clk -max 4500 [get_ports {ring_rst_n ring_in_valid ring_in_frame[*] ring_node_id[*]}]
set_input_delay -clock ring_clk -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_frame[*] ring_node_id[*]}]
set_output_delay -clock ring_clk -max 4500 [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay -clock ring_clk -min 0 [get_ports {ring_out_valid ring_out_frame[*]}]

# RING_CLK AND CORE_CLK: CROSSINGS
# The clocks are asynchronous. The handshake holds request and response data stable until the two-flop synchronizer
# passes the strobe, so each crossing is bounded to one core period, without clock latency, and has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
