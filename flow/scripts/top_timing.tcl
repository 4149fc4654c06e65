# Timing of a saved top-level database at one corner

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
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
