# Clock tree of track_core at one corner: feedback tap, insertion and skew

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CLOCK_DB)
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_RC)
if {$::env(CLOCK_PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $::env(CLOCK_RC_RULES)
} else {
  estimate_parasitics -placement
}

set corner $::env(CLOCK_CORNER)
set clock clk_core
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "top_clock_report FAIL: $message"
}

# Rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e20 || $early < -1e20} {
    return {}
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay inside a partition from its clock pin to its registers, from the
# min_clock_tree_path and max_clock_tree_path tables of its timing view, at
# the slew that reaches the pin
proc partition_latency {liberty pin_name slew} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ","]
  }
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $liberty"
  }
  set found {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "no ${side}_clock_tree_path table at pin $pin_name in $liberty"
    }
    set index [dict get $templates $template]
    set values [split $values ","]
    set delay [lindex $values end]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      set low [lindex $index $i]
      set high [lindex $index [expr {$i + 1}]]
      if {$slew <= $high || $i == [llength $index] - 2} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set delay [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
        break
      }
    }
    dict set found $side $delay
  }
  return $found
}

# sinks: registers of the top, SRAM clock pins, partition clock pins
set srams [get_pins -of_objects [get_cells -filter "ref_name == $::env(CLOCK_SRAM_MASTER)"] -filter "is_clock"]
set partitions [get_pins -of_objects [get_cells -filter "ref_name == $::env(CLOCK_PARTITION_MASTER)"] -filter "is_clock"]
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  if {![get_property [$pin instance] is_macro]} {
    lappend registers $pin
  }
}
if {[llength $registers] == 0 || [llength $srams] == 0 || [llength $partitions] == 0} {
  fail "sinks not found: [llength $registers] registers, [llength $srams] SRAM clock pins, [llength $partitions] partition clock pins"
}

# hit port registers: those whose data pin the hit inputs reach directly
set hit_registers {}
foreach pin [get_fanout -from [get_ports {hit_data[*] hit_valid hit_start}] -endpoints_only] {
  set cell [$pin instance]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend hit_registers $clock_pin
  }
}
set hit_registers [lsort -unique $hit_registers]

# arrivals: {name early late mid} for every sink; a partition's registers
# follow its pin by the delay inside it
set sinks {}
set unclocked {}
foreach pin [concat $registers $srams] {
  set times [arrival $pin]
  if {$times eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend sinks [list [get_full_name $pin] {*}$times]
}
proc limit_text {name} {
  if {$::env($name) eq ""} {
    return none
  }
  return $::env($name)
}
set partition_lines {}
set budget_lines {}
foreach pin $partitions {
  set times [arrival $pin]
  if {$times eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lassign $times early late mid
  set slew [get_property $pin slew_max_rise]
  set inside [partition_latency $::env(CLOCK_PARTITION_LIBERTY) [get_property $pin lib_pin_name] $slew]
  set inside_early [expr {$early + [dict get $inside min]}]
  set inside_late [expr {$late + [dict get $inside max]}]
  lappend sinks [list "[get_full_name $pin] (registers)" $inside_early $inside_late \
    [expr {($inside_early + $inside_late) / 2.0}]]
  lappend partition_lines [format "  %-28s pin %.3f to %.3f, inside %.3f to %.3f, registers %.3f to %.3f" \
    [get_full_name $pin] $early $late [dict get $inside min] [dict get $inside max] $inside_early $inside_late]

  # Budgets of the pin and of the partition's own tree. The view's tables hold the
  # latest register's arrival without the late derate, so the own tree reads about
  # 5% under flat timing's figure.
  lappend budget_lines [format "  %-28s pin %.3f, limit %s; own tree %.3f, limit %s" [get_full_name $pin] \
    $late [limit_text CLOCK_PARTITION_PIN_LIMIT] [dict get $inside max] [limit_text CLOCK_PARTITION_TREE_LIMIT]]
  if {$::env(CLOCK_PARTITION_PIN_LIMIT) ne "" && $late > $::env(CLOCK_PARTITION_PIN_LIMIT)} {
    fail [format "clock reaches %s at %.3f ns, limit %s" [get_full_name $pin] $late $::env(CLOCK_PARTITION_PIN_LIMIT)]
  }
  if {$::env(CLOCK_PARTITION_TREE_LIMIT) ne "" && [dict get $inside max] > $::env(CLOCK_PARTITION_TREE_LIMIT)} {
    fail [format "own tree behind %s %.3f ns at a slew of %.3f ns, limit %s" [get_full_name $pin] \
      [dict get $inside max] $slew $::env(CLOCK_PARTITION_TREE_LIMIT)]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks without a clock arrival, such as [lrange $unclocked 0 2]"
}

# feedback tap against the mean of the hit port registers
set hit_times {}
foreach pin $hit_registers {
  set times [arrival $pin]
  if {$times ne ""} {
    lappend hit_times [lindex $times 2]
  }
}
set feedback [arrival [get_pins $::env(CLOCK_FEEDBACK_PIN)]]
if {[llength $hit_times] == 0} {
  fail "no hit port register with a clock arrival"
  set hit_mean 0.0
} else {
  set hit_mean [mean $hit_times]
}
if {$feedback eq ""} {
  fail "$::env(CLOCK_FEEDBACK_PIN) has no clock arrival"
  set feedback_offset 0.0
} else {
  set feedback_offset [expr {[lindex $feedback 2] - $hit_mean}]
  if {abs($feedback_offset) > $::env(CLOCK_FEEDBACK_LIMIT)} {
    fail [format "feedback tap %.3f ns from the mean arrival at the hit port registers, limit %.3f" \
      $feedback_offset $::env(CLOCK_FEEDBACK_LIMIT)]
  }
}

# insertion from the PLL output, and skew over the flat design
set insertion 0.0
set first 1e30
set last -1e30
foreach sink $sinks {
  lassign $sink name early late mid
  if {$late > $insertion} {
    set insertion $late
    set latest $name
  }
  if {$mid < $first} {
    set first $mid
    set earliest $name
  }
  if {$mid > $last} {
    set last $mid
    set slowest $name
  }
}
set skew [expr {$last - $first}]
if {$::env(CLOCK_INSERTION_LIMIT) ne "" && $insertion > $::env(CLOCK_INSERTION_LIMIT)} {
  fail [format "insertion %.3f ns at %s, limit %.3f" $insertion $latest $::env(CLOCK_INSERTION_LIMIT)]
}
if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
  fail [format "skew %.3f ns from %s to %s, limit %.3f" $skew $earliest $slowest $::env(CLOCK_SKEW_LIMIT)]
}

# groups
proc group_line {label pins} {
  set mids {}
  set lates {}
  foreach pin $pins {
    set times [arrival $pin]
    if {$times ne ""} {
      lappend mids [lindex $times 2]
      lappend lates [lindex $times 1]
    }
  }
  if {[llength $mids] == 0} {
    return [format "  %-24s none clocked" $label]
  }
  return [format "  %-24s %5d pins, mean %.3f, from %.3f to %.3f, latest %.3f" $label [llength $mids] \
    [mean $mids] [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
}

set report [open $::env(CLOCK_REPORT) w]
foreach handle [list stdout $report] {
  puts $handle "corner $corner"
  puts $handle [format "feedback_offset_ns %.3f" $feedback_offset]
  puts $handle [format "hit_port_mean_ns %.3f" $hit_mean]
  if {$feedback ne ""} {
    puts $handle [format "feedback_arrival_ns %.3f" [lindex $feedback 2]]
  }
  puts $handle [format "insertion_ns %.3f" $insertion]
  puts $handle [format "skew_ns %.3f" $skew]
  puts $handle "arrivals, midway between early and late (ns):"
  puts $handle [group_line "top registers" $registers]
  puts $handle [group_line "hit port registers" $hit_registers]
  puts $handle [group_line "SRAM clock pins" $srams]
  puts $handle [group_line "partition clock pins" $partitions]
  puts $handle "partitions, early to late:"
  puts $handle [join $partition_lines "\n"]
  puts $handle "partition budgets, late arrivals (ns):"
  puts $handle [join $budget_lines "\n"]
  puts $handle "earliest $earliest, latest $slowest"
  if {[llength $failures] > 0} {
    puts $handle "top_clock_report: FAIL, [llength $failures] findings"
  } else {
    puts $handle "top_clock_report: pass"
  }
}
close $report
if {[llength $failures] > 0} {
  exit 1
}
