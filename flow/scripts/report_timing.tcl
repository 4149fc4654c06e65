# Timing of a saved database at one corner

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_liberty $::env(TIMING_LIBERTY)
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
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TIMING_RC_RULES)
  write_spef $report.spef
  read_spef $report.spef
} else {
  estimate_parasitics -$parasitics
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report.hold.rpt
set corner $::env(TIMING_CORNER)
set out [open $report.txt w]
puts $out "corner $corner"
puts $out "setup_worst_slack [format %.3f [sta::worst_slack -max]]"
puts $out "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $out "hold_worst_slack [format %.3f [sta::worst_slack -min]]"
puts $out "hold_tns [format %.3f [sta::total_negative_slack -min]]"

# Insertion and spread of the tree at the register clock pins
if {$tree_built} {
  set latest 0.0
  set earliest 1e9
  foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "INF" || $late eq "-INF" || $late eq ""} {
      continue
    }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  }
  puts $out "clock_insertion_max [format %.3f $latest]"
  puts $out "clock_insertion_min [format %.3f $earliest]"
  # The skew report adds the uncertainty, which is taken out again here.
  with_output_to_variable skew {report_clock_skew -digits 3}
  if {[regexp {(-?[0-9.]+)\s+clock uncertainty} $skew -> uncertainty]
      && [regexp {(-?[0-9.]+)\s+setup skew} $skew -> setup_skew]} {
    puts $out "clock_skew [format %.3f [expr {$setup_skew - $uncertainty}]]"
  } else {
    puts $out "clock_skew unread"
  }
  report_clock_skew -digits 3 > $report.skew.rpt
  report_clock_latency -digits 3 > $report.latency.rpt
}
close $out
