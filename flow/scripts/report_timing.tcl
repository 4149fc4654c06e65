# Timing of a placed database at one corner

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_liberty $::env(TIMING_LIBERTY)
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold.rpt
set corner $::env(TIMING_CORNER)
set out [open $report.txt w]
puts $out "corner $corner"
puts $out "setup_worst_slack [format %.3f [sta::worst_slack -max]]"
puts $out "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $out "hold_worst_slack [format %.3f [sta::worst_slack -min]]"
puts $out "hold_tns [format %.3f [sta::total_negative_slack -min]]"
close $out
