# Hand-off views of the routed top: parasitics and a timing view in one mode at
# one corner, or the constraints of one mode as the layout resolves them

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]
set ::clock_tree_built 1

# Constraints
if {[info exists ::env(VIEW_SDC_OUTPUT)]} {
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $::env(VIEW_SDC_OUTPUT)
  exit
}

# Parasitics, extracted once a corner
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set stem $::env(VIEW_DIR)/track_core
if {![file exists ${stem}_$corner.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
  write_spef ${stem}_$corner.spef
}
read_spef ${stem}_$corner.spef

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Clock arrival that the port budgets count from, early, late and their mean
proc write_arrival {label pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "top_write_views: [get_full_name $pin] has no clock arrival"
  }
  set handle [open ${::stem}_feedback_$::corner.txt a]
  puts $handle [format "%s %s %.3f early %.3f late %.3f at %s" $::corner $label \
    [expr {($early + $late) / 2.0}] $early $late [get_full_name $pin]]
  close $handle
}

# The func view counts from the PLL output, which it names by clk_ref. The
# PLL puts that edge ahead of the reference edge by the feedback arrival.
# Without the PLL the budgets count from the register nearest the mean
# arrival, which the constraints pick.
if {[info exists ::env(VIEW_FEEDBACK_PIN)]} {
  write_arrival feedback_arrival_ns [get_pins $::env(VIEW_FEEDBACK_PIN)]
} else {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lindex $words end-1] ne "-reference_pin"} {
      error "top_write_views: no reference register for $name"
    }
    write_arrival ${name}_reference_arrival_ns [lindex $words end]
  }
}

write_timing_model -library_name track_core_${mode}_$corner ${stem}_${mode}_$corner.lib

# Abstract, once
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers ${stem}.lef
}
