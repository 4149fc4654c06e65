# Own tree shortened, spare clocks, port delays that follow the built tree,
# then timing repair

source [file join [file dirname [file normalize [info script]]] partition_tree_trim.tcl]

# The constraints count port delays from the mean clock arrival at the port
# registers, which exists only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]
spare_attach_clocks [ord::get_db_block] spare [spare_clock_root [ord::get_db_block] $::env(CLOCK_ROOT)] \
  $::env(SPARE_LEAF_REACH_UM) $::env(SPARE_LEAF_CELLS)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 3
report_clock_skew -digits 3
report_tns
report_wns
report_worst_slack -min
