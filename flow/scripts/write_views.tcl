# Parasitics and timing view of the routed partition at one corner

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_liberty $::env(VIEW_LIBERTY)
read_db $::env(VIEW_DB)
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]

# The view's constraints have no driving cells on the inputs, which the
# timing model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set corner $::env(VIEW_CORNER)
set stem $::env(VIEW_DIR)/sector_finder
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef ${stem}_$corner.spef
read_spef ${stem}_$corner.spef

# Timing model, with the tree's latency inside the arcs and none at the source
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sector_finder_$corner ${stem}_$corner.lib

# Abstract, once
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers ${stem}.lef
}
