# Timing of a saved top-level database at one corner

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(TIMING_DB)
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]

# Behind the tree, port delays count from the mean arrival at the registers.
set tree_built [expr {[info exists ::env(TIMING_CLOCK_TREE)] && $::env(TIMING_CLOCK_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(TIMING_RC)

# Wires: estimated from placement or global routes, or extracted
set parasitics placement
if {[info exists ::env(TIMING_PARASITICS)]} {
  set parasitics $::env(TIMING_PARASITICS)
}
set report $::env(TIMING_REPORT)
if {$parasitics eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $::env(TIMING_RC_RULES)
} else {
  estimate_parasitics -$parasitics
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold.rpt
report_tns > $report.tns.rpt
set out [open $report.txt w]
puts $out "corner $::env(TIMING_CORNER)"
puts $out "setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "setup_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $out "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $out "hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $out
