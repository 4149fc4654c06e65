# Synthesis of one hardened level, driven by the variables that tools.mk exports

# Libraries and layout figures
# The cell library comes first, because the first library sets the units.
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
set_thread_count $::env(SYNTH_THREADS)

# Cells the flow bars, and scan flops until scan insertion swaps them in
set_dont_use $::env(SYNTH_DONT_USE)
set_dont_use -quiet {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Sources
foreach source $::env(SYNTH_SOURCES) {
  read_rtl -top $::env(SYNTH_TOP) $source
}

# Every register of the RTL stays under its own name, holding its own value,
# because sign-off pairs registers by name until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, but each cell keeps the path of
# its module in its name, so that placement can find the units by query.
if {$::env(SYNTH_GROUP_MODULES)} {
  set_keep_hierarchy -all -across
}

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

# Results
report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.txt
report_design_area > $::env(SYNTH_REPORTS)/synth_area.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.txt
write_netlist -flat -paths $::env(SYNTH_NETLIST)
