# After the tree: feedback leaf, constraints against the tree, timing repair

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]

# The constraints count port delays from the mean clock arrival at the port
# registers, which exists only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $scripts top_feedback_tap.tcl]
source [file join $scripts top_sram_clock.tcl]
source [file join $scripts spare_cells.tcl]
spare_attach_clocks [ord::get_db_block] spare [spare_clock_root [ord::get_db_block] $::env(CLOCK_ROOT)]
estimate_parasitics -placement

repair_timing_helper
source [file join $scripts tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 3
report_tns
report_wns
report_worst_slack -min
