# Constraints of the routed partition as the layout resolved them

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_liberty $::env(VIEW_LIBERTY)
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEW_OUTPUT)
