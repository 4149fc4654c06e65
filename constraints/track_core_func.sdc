# track_core, functional mode

# clocks
# The core clock is the PLL output, four times clk_ref.
create_clock -name clk_core -period 11.792 [get_pins u_pll/CLK]
create_clock -name clk_ref -period 47.168 [get_ports clk_ref]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Functional mode: the clock mux takes the PLL output.
set_case_analysis 0 [get_ports test_mode]
# test_clk is stopped outside scan, and the mux does not select it here.
set_case_analysis 0 [get_ports test_clk]
# Functional mode: the flip-flops take functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# scan_in is held outside scan, and its registers feed only scan data pins.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Synchronous ports count from the mean clock arrival at the port registers.
# The PLL aligns FB, which may sit up to 250 ps from that mean, so every window
# is widened by 0.25 ns on both sides.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# hits
set hit_ports [get_ports {hit_data[*] hit_valid hit_start}]
set_input_delay {*}$outside -max 4.95 $hit_ports
set_input_delay {*}$outside -min -0.25 $hit_ports

# neighbor links
set link_inputs [get_ports {west_rx_data[*] east_rx_data[*]}]
set_input_delay {*}$outside -max 6.65 $link_inputs
set_input_delay {*}$outside -min -0.25 $link_inputs
set link_outputs [get_ports {west_tx_data[*] east_tx_data[*]}]
set_output_delay {*}$outside -max 6.65 $link_outputs
set_output_delay {*}$outside -min -0.25 $link_outputs

# track words
# scan_out, read only while shifting, takes the budget of the other north-edge outputs.
set track_ports [get_ports {trk_data[*] trk_valid[*] trk_start scan_out[*]}]
set_output_delay {*}$outside -max 5.55 $track_ports
set_output_delay {*}$outside -min -0.25 $track_ports

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay 0.0 -clock clk_core $register_inputs
# The master drives these with no relation to clk_core. reg_req passes a
# two-flop synchronizer and the bundle is held until reg_ack, so one core
# period bounds each path.
set_max_delay 11.792 -ignore_clock_latency -from $register_inputs
# No hold check, for the same reason: the inputs are asynchronous.
set_false_path -hold -from $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay 0.0 -clock clk_core $register_outputs
# The master samples reg_ack through its own synchronizer, and reg_rdata is
# loaded a cycle before reg_ack rises, so one core period after the launching
# clock bounds both.
set_max_delay 11.792 -ignore_clock_latency -to $register_outputs
# No hold check, because the master is not clocked by clk_core.
set_false_path -hold -to $register_outputs

# reset
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
# rst_n is asynchronous and reaches the core only through the reset
# synchronizer, which releases it two edges later, so one core period bounds it.
set_max_delay 11.792 -ignore_clock_latency -from [get_ports rst_n]
# No removal check on the asynchronous reset.
set_false_path -hold -from [get_ports rst_n]

# pll_cfg (static straps) and pll_lock (status) have no timing to any clock.
# LOCK has no arc in the PLL's Liberty, so its path into the reset
# synchronizer starts nowhere and is not timed.
