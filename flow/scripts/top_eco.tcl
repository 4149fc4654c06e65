# Repairs on the routed database, in a session of one corner, then routed again
# Steps: electrical (slow corner), slew and capacitance repair with extracted
# wires, since the flow repairs them on estimates and ten data pins came out
# up to 0.075 ns over the slew limit at sign-off's extraction (run 17); hold
# (fast corner), hold repair with extracted wires. The flow repairs hold with
# both corners loaded in one session, where the reference register of the
# port budgets takes a latency that mixes them, and a few output ports stayed
# up to 0.05 ns short at ff once the wires were extracted; clock (slow corner),
# a clock-tree cell whose input wire runs over ECO_CLOCK_RELAY_UM from its
# driver moves to the middle between that driver and its own loads, at the
# largest size of its kind. The tree builder hung a clkinv_8 on a leaf net
# 1,948 um from its clkinv_16 driver, and the edge at its input read 0.501 ns
# at ss in flat timing against the 0.5 ns clock-path limit (run 23).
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
if {$step ni {electrical hold clock}} {
  error "top_eco: no step $step"
}
extract_parasitics -for_timing -ext_model_file $::env(ECO_RC_RULES)

proc electrical_misses {} {
  set report [with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}]
  set report $text
  return [regexp -all -line {\(VIOLATED\)\s*$} $report]
}

set moved {}
if {$step eq "clock"} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(ECO_CLOCK_RELAY_UM) * $dbu}]
  foreach inst [$block getInsts] {
    if {![regexp {__clk(inv|buf)_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 0} {
      error "top_eco: clock cell [$inst getName] drives nothing"
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set new_x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set new_y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    regsub {_\d+$} [[$inst getMaster] getName] {_16} largest
    set master [[ord::get_db] findMaster $largest]
    if {$master eq "NULL"} {
      error "top_eco: no cell $largest"
    }
    puts "top_eco: [$inst getName] [[$inst getMaster] getName], [format %.0f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]] um from its driver, becomes $largest at ([expr {$new_x / double($dbu)}], [expr {$new_y / double($dbu)}])"
    lappend moved [list $inst $master $new_x $new_y]
  }
  puts "top_eco: [llength $moved] clock cells to move"
  if {[llength $moved] == 0} {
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
if {$step eq "clock"} {
  foreach item $moved {
    lassign $item inst master new_x new_y
    $inst swapMaster $master
    $inst setLocation $new_x $new_y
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
foreach item $moved {
  if {[lsearch -exact $added [lindex $item 0]] < 0} {
    lappend added [lindex $item 0]
  }
}
puts "top_eco: [llength $added] cells added, resized or moved"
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

extract_parasitics -for_timing -ext_model_file $::env(ECO_RC_RULES)
if {$step eq "clock"} {
  foreach item $moved {
    set pin [get_pins "[[lindex $item 0] getName]/A"]
    puts "top_eco: [[lindex $item 0] getName] input edge [format %.3f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]] ns after"
  }
} elseif {$step eq "hold"} {
  puts "top_eco: worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns after"
} else {
  puts "top_eco: [electrical_misses] slew and capacitance misses after"
}
write_db $::env(ECO_DB)
