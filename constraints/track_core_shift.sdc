# track_core, scan shift

# clock
create_clock -name test_clk -period 50.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.35 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# mode
# Test mode: the clock mux takes test_clk and the PLL is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every chain shifts, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]
# The tester holds reset inactive while shifting, because in test mode the
# reset pin clears the flip-flops directly.
set_case_analysis 1 [get_ports rst_n]
# The tester holds clk_ref while shifting, since the PLL is bypassed.
set_case_analysis 0 [get_ports clk_ref]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The mask SRAMs have a typical view only, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# slew
# The SRAMs' tables end at 0.04 ns, which no kit cell reaches at ss. Their data,
# address, mask and select pins carry a 0.09 ns limit in the run-time copy of
# their Liberty, since the timer takes no pin in set_max_transition. Buffers
# beside the pins meet it. Every other pin is held to this limit.
set_max_transition 1.5 [current_design]
# Clock edges are held to 0.5 ns at ss, the figure that the clock tree
# section of the specification derives.
set_max_transition -clock_path 0.5 [all_clocks]

# Every port may change up to 40% of the period after the test clock, counted
# from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# scan chains
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# other inputs
set data_inputs [get_ports {hit_data[*] hit_valid hit_start west_rx_data[*] east_rx_data[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 20.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# other outputs
set data_outputs [get_ports {west_tx_data[*] east_tx_data[*] trk_data[*] trk_valid[*] trk_start reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 20.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# pll_cfg (static straps) and pll_lock (status) have no timing to test_clk.
