# sector_finder, scan shift

# clock
create_clock -name test_clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# mode
# Every chain shifts, and the clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# The tester holds reset inactive while shifting, because in test mode the
# reset pin clears the flip-flops directly.
set_case_analysis 1 [get_ports rst_n]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# slew
# Clock edges are held to 0.5 ns at ss, the figure that the clock tree
# section of the specification derives.
set_max_transition -clock_path 0.5 [all_clocks]

# Every port may change up to 40% of the period after the test clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# scan chains
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# window, mask and control, driven by top registers that shift too
set data_ports [get_ports {win_load win_first win_hits[*] mask_first mask_row[*] min_layers[*]}]
set_input_delay {*}$outside -max 20.0 $data_ports
set_input_delay {*}$outside -min 0.0 $data_ports

# candidates
set candidate_ports [get_ports {cand_valid cand_seed[*] cand_road[*] cand_count[*] cand_overflow}]
set_output_delay {*}$outside -max 20.0 $candidate_ports
set_output_delay {*}$outside -min 0.0 $candidate_ports
