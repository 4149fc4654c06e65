# Hold repair in scan shift, on a database whose functional timing is already repaired

# The functional constraints exempt the register port's inputs from hold,
# because they are asynchronous there. In scan shift they are timed against
# test_clk, and the spread of a deep tree between early and late arrivals
# needs a little delay on them at both corners.
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach liberty $::env(HOLD_SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(HOLD_FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(HOLD_RC)
set_dont_use $::env(HOLD_DONT_USE)
estimate_parasitics -$::env(HOLD_PARASITICS)

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
source [file join [file dirname [info script]] tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -$::env(HOLD_PARASITICS)
report_worst_slack -min
report_worst_slack -max
write_db $::env(HOLD_OUTPUT)
