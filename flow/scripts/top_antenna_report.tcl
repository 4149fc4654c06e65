# Antenna check of a routed DEF by the technology LEF's rules, macros' pin values included

foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "top_antenna_report: $violations nets over their ratios"
