# Hold repair on the routed database, in a session of the fast corner, then routed again
# The flow repairs hold with both corners loaded in one session, where the
# reference register of the port budgets takes a latency that mixes them, and
# a few output ports stayed up to 0.05 ns short at ff once the wires were
# extracted.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(ECO_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ECO_DB)
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
if {$::env(ECO_STEP) ne "hold"} {
  error "top_eco: no step $::env(ECO_STEP)"
}
extract_parasitics -for_timing -ext_model_file $::env(ECO_RC_RULES)
set margin $::env(ECO_HOLD_MARGIN)
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "top_eco: worst hold slack [format %.3f $worst] ns before, margin $margin ns"
if {$worst >= $margin} {
  puts "top_eco: 0 endpoints below the margin"
  exit
}

# Only new cells move in legalization.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "top_eco: [llength $added] cells added"
if {[llength $added] == 0} {
  exit
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(ECO_PADDING)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed are routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
set handle [open $::env(ECO_DRC_REPORT)]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
  error "top_eco: $violations router violations after the repair"
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect

extract_parasitics -for_timing -ext_model_file $::env(ECO_RC_RULES)
puts "top_eco: worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns after"
write_db $::env(ECO_DB)
