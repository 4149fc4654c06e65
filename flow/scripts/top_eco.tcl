# Repairs on the routed database, in a session of one corner, then routed again
# Steps: leaves (typical corner), a clock leaf whose register clock pins read
# over ECO_LEAF_SLEW takes the next larger size; electrical (slow corner), slew and capacitance repair with extracted
# wires, since the flow repairs them on estimates and ten data pins came out
# up to 0.075 ns over the slew limit at sign-off's extraction (run 17); hold
# (fast corner), hold repair with extracted wires. The flow repairs hold with
# both corners loaded in one session, where the reference register of the
# port budgets takes a latency that mixes them, and a few output ports stayed
# up to 0.05 ns short at ff once the wires were extracted.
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
set step $::env(ECO_STEP)
if {$step ni {electrical hold leaves}} {
  error "top_eco: no step $step"
}
# The repairs see the wires as sign-off extracts them: OpenROAD's extraction
# of this database's DEF, read back here. On release 1.5's top, sign-off's
# extraction gave single clock nets up to 28% more capacitance than the
# router's own (median 11% less, one net in ten 16% more or above), and the
# router's session reached a hit port register's clock 0.17 ns earlier than
# flat timing at ff (run 23).
read_spef $::env(ECO_SPEF)

proc electrical_misses {} {
  set report [with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}]
  set report $text
  return [regexp -all -line {\(VIOLATED\)\s*$} $report]
}

set resized {}
if {$step eq "leaves"} {
  # Register clock pins over the leaf limit, by the tree cell that drives them
  set slow_leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match *clkp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $::env(ECO_LEAF_SLEW)} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $slow_leaves $cell] || [dict get $slow_leaves $cell] < $slew} {
      dict set slow_leaves $cell $slew
    }
  }
  dict for {name slew} $slow_leaves {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*__clk(?:inv|buf)_)(\d+)$} $master -> base size]} {
      error "top_eco: [$inst getName] ($master) drives register clock pins at [format %.3f $slew] ns and is no clock buffer or inverter"
    }
    set larger [expr {$size * 2}]
    set bigger [[ord::get_db] findMaster $base$larger]
    if {$size >= 16 || $bigger eq "NULL"} {
      error "top_eco: [$inst getName] ($master) drives register clock pins at [format %.3f $slew] ns and has no larger size"
    }
    puts "top_eco: [$inst getName] $master to $base$larger, its registers' clock edge [format %.3f $slew] ns"
    lappend resized [list $inst $bigger]
  }
  puts "top_eco: [llength $resized] clock leaves to resize"
  if {[llength $resized] == 0} {
    exit
  }
} elseif {$step eq "hold"} {
  set margin $::env(ECO_HOLD_MARGIN)
  # A step for the ports alone leaves the paths between registers out of this
  # session's hold repair (its own timing exception, never written to a
  # constraints file): their hold is repaired in the flow and the other steps,
  # and only the ports' margin differs (track_core.mk).
  if {[info exists ::env(ECO_HOLD_PORTS_ONLY)] && $::env(ECO_HOLD_PORTS_ONLY)} {
    set_false_path -hold -from [all_registers] -to [all_registers]
    puts "top_eco: hold repair at the ports alone"
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "top_eco: worst hold slack [format %.3f $worst] ns before, margin $margin ns"
  if {$worst >= $margin} {
    puts "top_eco: 0 endpoints below the margin"
    exit
  }
} else {
  set margin $::env(ECO_REPAIR_MARGIN)
  puts "top_eco: [electrical_misses] slew and capacitance misses before, margin $margin%"

  # macro pins over their slew limit and the pin buffers that drive them
  set report [with_output_to_variable text {report_check_types -max_slew -violators}]
  set report $text
  set slow_pin_buffers {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match sram_pin_buffer* [[$other getInst] getName]]
          && [lsearch -exact $slow_pin_buffers [$other getInst]] < 0} {
        lappend slow_pin_buffers [$other getInst]
      }
    }
  }
}

# Only new and resized cells move in legalization.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
if {$step eq "leaves"} {
  foreach item $resized {
    [lindex $item 0] swapMaster [lindex $item 1]
  }
} elseif {$step eq "hold"} {
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
} else {
  repair_design -slew_margin $margin -cap_margin $margin -verbose

  # An SRAM pin buffer and its net to the pin are dont_touch. Where the pin
  # is over its limit, the buffer's input comes through a long net with a slow
  # edge (1.2 ns at ss on run 17's din0[14]), and a buffer of its own beside
  # it sharpens that edge.
  set dbu [$block getDbUnitsPerMicron]
  foreach buffer $slow_pin_buffers {
    lassign [$buffer getLocation] x y
    $buffer setDoNotTouch 0
    insert_buffer -load_pins [list "[$buffer getName]/A"] -buffer_cell $::env(ECO_PIN_FEED_CELL) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_pin_feed -net_name sram_pin_feed
    $buffer setDoNotTouch 1
  }
  puts "top_eco: [llength $slow_pin_buffers] SRAM pin buffers fed by a buffer of their own"
}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
  }
}
puts "top_eco: [llength $added] cells added or resized"
if {[llength $added] == 0} {
  global_route -end_incremental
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

# The figures after the repair come from the router's own extraction.
extract_parasitics -for_timing -ext_model_file $::env(ECO_RC_RULES)
if {$step eq "leaves"} {
  foreach item $resized {
    set worst 0.0
    set output {}
    foreach iterm [[lindex $item 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
    puts "top_eco: [[lindex $item 0] getName] clock edge [format %.3f $worst] ns after"
  }
} elseif {$step eq "hold"} {
  puts "top_eco: worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns after"
} else {
  puts "top_eco: [electrical_misses] slew and capacitance misses after"
}
write_db $::env(ECO_DB)
