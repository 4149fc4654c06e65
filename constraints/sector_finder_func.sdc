# sector_finder, functional mode

# clock
create_clock -name clk_core -period 11.792 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# mode
# Functional mode holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets are the top's share plus a reserve of 0.4 ns, against the mean
# clock arrival at this partition's port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every port faces a top register on the same clock tree, and the top's
# fastest launch at ff reaches these pins well after the port registers'
# clock, so the earliest change is taken at the clock edge itself (-min 0.0).
# The top's 0.25 ns widening for the feedback tap applies only to its chip ports.

# window, control, reset and scan from the top's registers
set window_ports [get_ports {win_load win_first win_hits[*] min_layers[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max 6.2 $window_ports
set_input_delay {*}$outside -min 0.0 $window_ports

# mask row from the top's mask registers
set mask_ports [get_ports {mask_first mask_row[*]}]
set_input_delay {*}$outside -max 8.2 $mask_ports
set_input_delay {*}$outside -min 0.0 $mask_ports

# candidates to the merger, scan to the top's chain
set candidate_ports [get_ports {cand_valid cand_seed[*] cand_road[*] cand_count[*] cand_overflow scan_out[*]}]
set_output_delay {*}$outside -max 6.2 $candidate_ports
set_output_delay {*}$outside -min 0.0 $candidate_ports
