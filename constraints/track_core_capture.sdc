# track_core, scan capture: timed by the capture check only, not a sign-off mode

# clock
create_clock -name test_clk -period 50.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.35 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# mode
# Test mode: the clock mux takes test_clk, and the PLL and the reset synchronizer are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Capture: the flip-flops take functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# In test mode rst_n reaches the reset pins through the synchronizer's bypass,
# and it changes only while test_clk is stopped. Released against a running
# test_clk in the window it failed removal by 0.419 ns at ss (run 18), so the tester
# holds it inactive while clocking.
set_case_analysis 1 [get_ports rst_n]
# The PLL output is not selected in test mode, so the reference reaches no register.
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
# The SRAMs' inputs carry their own 0.09 ns limit in the run-time copy of their Liberty.
set_max_transition 1.5 [current_design]
# Clock edges are held to 0.5 ns at ss, the figure that the clock tree
# section of the specification derives.
set_max_transition -clock_path 0.5 [all_clocks]

# The tester drives and strobes every port within 40% of the period after the
# test clock, counted from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# inputs
set data_inputs [get_ports {hit_data[*] hit_valid hit_start west_rx_data[*] east_rx_data[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set_input_delay {*}$outside -max 20.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# outputs
set data_outputs [get_ports {west_tx_data[*] east_tx_data[*] trk_data[*] trk_valid[*] trk_start reg_ack reg_rdata[*] scan_out[*]}]
set_output_delay {*}$outside -max 20.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# pll_cfg (static straps) and pll_lock (status) have no timing to test_clk.
