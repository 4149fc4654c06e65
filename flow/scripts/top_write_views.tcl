# Hand-off views of the routed top: parasitics and netlist of one level at one
# corner, the abstract, the constraints of one mode as the layout resolves
# them, or a timing view in one mode at one corner

# Parasitics and netlist of one level, from its DEF
# The router's own extraction gave the top's clock trunks and port nets 5 to
# 22% less capacitance than sign-off's, which put the func view 0.28 ns early
# at east_tx_data[9] (ss). This step runs in OpenROAD, as sign-off's does, and
# the netlist is written from the same DEF so that every SPEF name is found.
if {[info exists ::env(VIEW_DEF)]} {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_DEF)
  source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
  write_spef $::env(VIEW_SPEF)

  # Fill, tap and decap cells have no signal pin and stay out of the netlist.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
      }]
      if {[llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
  exit
}

# Abstract and constraints, from the routed database
if {[info exists ::env(VIEW_ABSTRACT)] || [info exists ::env(VIEW_SDC_OUTPUT)]} {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
  }
  read_db $::env(VIEW_DB)
  if {[info exists ::env(VIEW_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
    exit
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $::env(VIEW_SDC_OUTPUT)
  exit
}

# Timing view: both levels' netlists and parasitics
# The partitions are timed from their own layout, not from their timing
# views, so that their registers count toward the mean arrival that the
# budgets count from and their paths see sign-off's extraction too.
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design track_core
set partitions [get_cells -hierarchical -filter "ref_name == $::env(VIEW_PARTITION)"]
if {[llength $partitions] == 0} {
  error "top_write_views: no instance of $::env(VIEW_PARTITION)"
}
read_spef $::env(VIEW_SPEF)
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $::env(VIEW_PARTITION_SPEF)
}

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set stem $::env(VIEW_DIR)/track_core
set ::clock_tree_built 1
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
# arrival of both levels, which the constraints pick.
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

# Clock arrival folded into each port's arcs, by the port's transition:
# early at the register that captures the worst path from an input, late at
# the one that launches the worst path to an output. A maximum delay that
# ignores clock latency needs it at the chip.
set falling [all_registers -clock_pins -edge_triggered -fall_clock [all_clocks]]
set handle [open ${stem}_port_clocks_${mode}_$corner.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
  set input [expr {[get_property $port direction] eq "input"}]
  foreach transition {rise fall} {
    set pin {}
    if {$input} {
      set ends [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 1]
      if {[llength $ends]} {
        set pin [get_property [lindex $ends 0] endpoint_clock_pin]
      }
    } else {
      set ends [find_timing_paths -${transition}_to $port -path_delay max -group_path_count 1]
      if {[llength $ends]} {
        set start [get_property [lindex $ends 0] startpoint]
        if {![get_property $start is_port]} {
          set pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter is_clock]
        }
      }
    }
    if {[llength $pin] != 1 || $pin eq "NULL"} {
      continue
    }
    set side [expr {$input ? "early" : "late"}]
    set edge [expr {$pin in $falling ? "fall" : "rise"}]
    set time [get_property $pin arrival_[expr {$input ? "min" : "max"}]_$edge]
    if {![string is double -strict $time]} {
      error "top_write_views: [get_full_name $pin] has no clock arrival"
    }
    puts $handle [format "%s %s %s %s %s %.3f at %s" $mode $corner [get_full_name $port] $transition $side $time \
      [get_full_name $pin]]
  }
}
close $handle

write_timing_model -library_name track_core_${mode}_$corner ${stem}_${mode}_$corner.lib
